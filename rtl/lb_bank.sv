// Line-buffer bank

module lb_bank (
  input  logic        clk,
  input  logic        rst_n,

  // Access, at most one a cycle
  input  logic        load,
  input  logic        write,
  input  logic [8:0]  word,
  input  logic [1:0]  write_lane,
  input  logic [1:0]  load_lane,
  input  logic [15:0] write_data,
  input  logic [2:0]  load_elem,
  input  logic        load_lock,

  // State events
  input  logic        afe_claim,
  input  logic        host_claim,
  input  logic        commit,
  input  logic        force_free,
  input  logic        line_done,
  input  logic [6:0]  release_req,
  input  logic [6:0]  users,
  output logic [1:0]  state,
  output logic        line_ready,

  // Read register and its tag
  output logic [63:0] read_data,
  output logic        read_valid,
  output logic [2:0]  read_elem,
  output logic [1:0]  read_lane,
  output logic        read_lock
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] HOST_FILL = 2'd1;
  localparam logic [1:0] AFE_FILL  = 2'd2;
  localparam logic [1:0] READY     = 2'd3;

  logic [1:0]  state_next;
  logic [6:0]  released;
  logic [6:0]  released_next;
  logic        all_released;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;
  logic [63:0] sram_read_data;
  logic        tag_valid;
  logic [2:0]  tag_elem;
  logic [1:0]  tag_lane;
  logic        tag_lock;

  // Collect releases while ready
  assign released_next = released | release_req;
  assign all_released = ((released_next & users) == users);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
    end else if (state != READY) begin
      released <= '0;
    end else begin
      released <= released_next;
    end
  end

  // Bank state
  always_comb begin
    state_next = state;
    case (state)
      FREE: begin
        if (afe_claim) begin
          state_next = AFE_FILL;
        end else if (host_claim) begin
          state_next = HOST_FILL;
        end
      end
      HOST_FILL: begin
        if (force_free) begin
          state_next = FREE;
        end else if (commit) begin
          state_next = READY;
        end
      end
      AFE_FILL: begin
        if (force_free) begin
          state_next = FREE;
        end else if (line_done) begin
          state_next = READY;
        end
      end
      default: begin
        if (force_free || all_released) begin
          state_next = FREE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FREE;
    end else begin
      state <= state_next;
    end
  end

  assign line_ready = (state == READY);

  // Place the sample in its lane
  assign sram_write_data = {4{write_data}};
  assign sram_write_mask = {{16{write_lane == 2'd3}}, {16{write_lane == 2'd2}}, {16{write_lane == 2'd1}}, {16{write_lane == 2'd0}}};

  lb_ram u_ram (
    .clk        (clk),
    .read       (load),
    .write      (write),
    .addr       (word),
    .write_data (sram_write_data),
    .write_mask (sram_write_mask),
    .read_data  (sram_read_data)
  );

  // Read register at the SRAM pins
  // It loads every cycle, because an enable would put a gate in the SRAM's read path.
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // Carry the load tag beside the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      tag_valid <= load;
      read_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_elem <= load_elem;
    tag_lane <= load_lane;
    tag_lock <= load_lock;
    read_elem <= tag_elem;
    read_lane <= tag_lane;
    read_lock <= tag_lock;
  end

endmodule
