// Line-buffer crossbar

module lb_xbar #(
  parameter int NUM_PE = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Read registers of the banks
  input  logic [3:0][63:0]        read_data,
  input  logic [3:0]              read_valid,
  input  logic [3:0][2:0]         read_elem,
  input  logic [3:0][1:0]         read_lane,
  input  logic [3:0]              read_lock,

  // Responses at the elements
  output logic [NUM_PE-1:0]       rsp_valid,
  output logic [NUM_PE-1:0][15:0] rsp_data
);

  wire  [3:0][15:0]        bank_sample;
  logic [63:0]             lock_word;
  logic [1:0]              lock_lane;
  logic                    lock_valid;
  wire  [NUM_PE-1:0]       select_valid;
  wire  [NUM_PE-1:0][15:0] select_data;
  logic [NUM_PE-1:0]       cross_valid;
  logic [NUM_PE-1:0][15:0] cross_data;

  // Take each bank's sample at its own lane
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    wire [63:0] word;

    assign word = read_data[b];
    assign bank_sample[b] = word[read_lane[b]*16 +: 16];
  end

  // Gather the lockstep word, read by one bank at most
  always_comb begin
    lock_word = '0;
    lock_lane = '0;
    lock_valid = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (read_valid[b] && read_lock[b]) begin
        lock_word = lock_word | read_data[b];
        lock_lane = lock_lane | read_lane[b];
        lock_valid = 1'b1;
      end
    end
  end

  // Select the response of each element
  // In lockstep element k takes lane (lane + k) mod 4 of the broadcast word.
  for (genvar k = 0; k < NUM_PE; k++) begin : gen_elem
    wire  [3:0]  own;
    wire  [1:0]  lock_select;
    logic [15:0] own_data;

    for (genvar b = 0; b < 4; b++) begin : gen_own
      assign own[b] = read_valid[b] & ~read_lock[b] & (read_elem[b] == 3'(k));
    end

    always_comb begin
      own_data = '0;
      for (int b = 0; b < 4; b++) begin
        if (own[b]) begin
          own_data = own_data | bank_sample[b];
        end
      end
    end

    assign lock_select = lock_lane + 2'(k);
    assign select_data[k] = lock_valid ? lock_word[lock_select*16 +: 16] : own_data;
    assign select_valid[k] = lock_valid | (own != '0);
  end

  // Crossbar register, then transport register near each element
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= '0;
      rsp_valid <= '0;
    end else begin
      cross_valid <= select_valid;
      rsp_valid <= cross_valid;
    end
  end

  always_ff @(posedge clk) begin
    cross_data <= select_data;
    rsp_data <= cross_data;
  end

endmodule
