// Line-buffer arbiter

module lb_arbiter #(
  parameter int NUM_PE = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    lock_mode,

  // Element loads
  input  logic [NUM_PE-1:0]       req_valid,
  input  logic [NUM_PE-1:0][12:0] req_addr,
  output logic [NUM_PE-1:0]       req_ready,

  // AFE line fill
  input  logic                    afe_claim,
  input  logic [1:0]              afe_claim_bank,
  input  logic                    afe_write,
  input  logic [1:0]              afe_write_bank,
  input  logic [8:0]              afe_write_word,
  input  logic [1:0]              afe_write_lane,
  input  logic [15:0]             afe_write_data,
  input  logic                    afe_line_done,

  // Host strip writes
  input  logic                    hw_seg_start,
  output logic                    hw_seg_ok,
  input  logic                    hw_valid,
  input  logic [12:0]             hw_addr,
  input  logic [15:0]             hw_data,
  output logic                    hw_ready,

  // Banks
  input  logic [3:0][1:0]         bank_state,
  output logic [3:0]              bank_load,
  output logic [3:0]              bank_write,
  output logic [3:0][8:0]         bank_word,
  output logic [3:0][1:0]         bank_write_lane,
  output logic [3:0][1:0]         bank_load_lane,
  output logic [3:0][15:0]        bank_write_data,
  output logic [3:0][2:0]         bank_load_elem,
  output logic [3:0]              bank_load_lock,
  output logic [3:0]              bank_afe_claim,
  output logic [3:0]              bank_host_claim,
  output logic [3:0]              bank_line_done
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] HOST_FILL = 2'd1;
  localparam int LOAD_WAIT_LIMIT   = 4 * NUM_PE - 1;

  wire  [NUM_PE-1:0]       hold_valid;
  wire  [NUM_PE-1:0]       load_pending;
  wire  [NUM_PE-1:0][1:0]  load_bank;
  wire  [NUM_PE-1:0][8:0]  load_word;
  wire  [NUM_PE-1:0][1:0]  load_lane;
  wire  [NUM_PE-1:0]       granted;
  wire  [3:0][NUM_PE-1:0]  grant;
  wire  [3:0]              host_served;
  logic                    released;
  logic                    host_pending;
  logic                    host_waited;
  logic [12:0]             host_addr;
  logic [15:0]             host_data;
  wire  [1:0]              seg_bank;
  wire                     seg_ok;

  // Pick the first requester after the last grant
  function automatic logic [NUM_PE-1:0] round_robin(
    input logic [NUM_PE-1:0] request,
    input logic [NUM_PE-1:0] last
  );
    logic [NUM_PE-1:0] above;
    logic [NUM_PE-1:0] first;
    above = request & ~((last << 1) - 1'b1);
    first = (above != '0) ? above : request;
    return first & (~first + 1'b1);
  endfunction

  // Hold a request that lost at its bank
  for (genvar k = 0; k < NUM_PE; k++) begin : gen_elem
    logic        held;
    logic [12:0] held_addr;
    wire  [12:0] addr;
    logic [4:0]  wait_cycles;

    assign granted[k] = grant[0][k] | grant[1][k] | grant[2][k] | grant[3][k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 1'b0;
      end else if (held) begin
        held <= ~granted[k];
      end else begin
        held <= req_valid[k] & ~lock_mode & ~granted[k];
      end
    end

    always_ff @(posedge clk) begin
      if (!held) begin
        held_addr <= req_addr[k];
      end
    end

    assign hold_valid[k] = held;
    assign addr = held ? held_addr : req_addr[k];
    assign load_pending[k] = held | (req_valid[k] & ~lock_mode);
    assign load_bank[k] = addr[12:11];
    assign load_word[k] = addr[10:2];
    assign load_lane[k] = addr[1:0];

    // Check the load's longest wait at its bank
    // Every other element is served at most once ahead of it. Writes leave the bank free at
    // least one cycle in two, or one in four while LB_FREE lets the host and the AFE fill one
    // bank, so the wait stays within four cycles a grant.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_cycles <= '0;
      end else if (load_pending[k] & ~granted[k]) begin
        wait_cycles <= wait_cycles + 5'd1;
      end else begin
        wait_cycles <= '0;
      end
    end

    always @(posedge clk) begin
      if (rst_n) begin
        assert (wait_cycles <= 5'(LOAD_WAIT_LIMIT));
      end
    end
  end

  assign req_ready = ~hold_valid;

  // Arbitrate each bank
  // An AFE write goes first, then a lockstep load, then a host write, then element loads in turn.
  // A host write that has waited a cycle goes ahead of a lockstep load, and that load is never
  // answered. Without this a program that loads one bank in every cycle would hold the host port.
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    wire                afe_here;
    wire                lock_here;
    wire                lock_served;
    wire                host_here;
    wire  [NUM_PE-1:0]  candidate;
    wire  [NUM_PE-1:0]  bank_grant;
    logic [NUM_PE-1:0]  last_grant;
    logic [8:0]         grant_word;
    logic [1:0]         grant_lane;
    logic [2:0]         grant_elem;

    assign afe_here = afe_write & (afe_write_bank == 2'(b));
    assign lock_here = lock_mode & req_valid[0] & (req_addr[0][12:11] == 2'(b));
    assign host_here = host_pending & (host_addr[12:11] == 2'(b));
    assign lock_served = lock_here & ~afe_here & ~(host_here & host_waited);
    assign host_served[b] = host_here & ~afe_here & ~lock_served;

    for (genvar k = 0; k < NUM_PE; k++) begin : gen_candidate
      assign candidate[k] = load_pending[k] & (load_bank[k] == 2'(b));
    end

    assign bank_grant = (afe_here | lock_served | host_here) ? '0 : round_robin(candidate, last_grant);
    assign grant[b] = bank_grant;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_grant <= '0;
      end else if (bank_grant != '0) begin
        last_grant <= bank_grant;
      end
    end

    // Select the granted element's address
    always_comb begin
      grant_word = '0;
      grant_lane = '0;
      grant_elem = '0;
      for (int k = 0; k < NUM_PE; k++) begin
        if (bank_grant[k]) begin
          grant_word = grant_word | load_word[k];
          grant_lane = grant_lane | load_lane[k];
          grant_elem = grant_elem | 3'(k);
        end
      end
    end

    // Drive the SRAM access
    assign bank_write[b] = afe_here | host_served[b];
    assign bank_load[b] = lock_served | (bank_grant != '0);
    assign bank_load_lock[b] = lock_served;
    assign bank_load_elem[b] = grant_elem;
    assign bank_write_data[b] = afe_here ? afe_write_data : host_data;
    assign bank_word[b] = afe_here ? afe_write_word :
                          lock_served ? req_addr[0][10:2] :
                          host_here ? host_addr[10:2] :
                          grant_word;
    assign bank_write_lane[b] = afe_here ? afe_write_lane : host_addr[1:0];
    assign bank_load_lane[b] = lock_served ? req_addr[0][1:0] : grant_lane;

    // Claim banks for lines and segments
    // A line start wins over a segment that claims the same free bank in the same cycle.
    assign bank_afe_claim[b] = afe_claim & (afe_claim_bank == 2'(b));
    assign bank_host_claim[b] = hw_seg_start & (seg_bank == 2'(b)) & (bank_state[b] == FREE) & ~bank_afe_claim[b];
    assign bank_line_done[b] = afe_line_done & (afe_write_bank == 2'(b));
  end

  // Take no host write while in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Buffer one host write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (!host_pending) begin
      host_pending <= hw_valid & released;
    end else if (host_served != '0) begin
      host_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!host_pending) begin
      host_addr <= hw_addr;
      host_data <= hw_data;
    end
  end

  assign hw_ready = released & ~host_pending;

  // Mark a buffered write that has waited
  // A new write is taken only in a cycle without one pending, so a write that was pending in
  // the cycle before is the same write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_waited <= 1'b0;
    end else begin
      host_waited <= host_pending;
    end
  end

  // Check the host write's longest wait
  // It loses at most one cycle to a lockstep load or an AFE write and one more to an AFE write,
  // which comes at most once in four cycles.
  always @(posedge clk) begin
    if (rst_n && host_pending && $past(host_pending) && $past(host_pending, 2)) begin
      assert (host_served != '0);
    end
  end

  // Answer a segment start in the next cycle
  assign seg_bank = hw_addr[12:11];
  assign seg_ok = hw_seg_start & ((bank_state[seg_bank] == HOST_FILL) | bank_host_claim[seg_bank]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_seg_ok <= 1'b0;
    end else begin
      hw_seg_ok <= seg_ok;
    end
  end

endmodule
