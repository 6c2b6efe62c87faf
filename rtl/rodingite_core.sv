// Rodingite-IPU core

module rodingite_core #(
  parameter int NUM_PE = 5
) (
  input  logic        core_clk,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Host port
  input  logic [15:0] host_data,
  input  logic        host_valid,
  output logic        host_ready,

  // Output port
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_clk,
  input  logic        out_ready,

  // Sensor
  output logic        sensor_clk,
  output logic        sensor_start,
  output logic        sensor_led_r,
  output logic        sensor_led_g,
  output logic        sensor_led_b,

  // AFE
  output logic        afe_sclk,
  output logic        afe_en,
  input  logic [15:0] afe_data,
  input  logic [1:0]  afe_chan,

  output logic        irq
);

  localparam logic [6:0] PE_MASK = 7'((1 << NUM_PE) - 1);

  // Resets
  wire               core_rst_n;
  wire               host_rst_n;
  wire               soft_rst;
  wire               units_released;
  wire               lb_rst_n;
  wire               afe_rst_n;
  wire               lock_rst_n;
  wire               fmt_rst_n;
  wire               fmt_released;
  wire  [3:0]        group_released;
  wire  [NUM_PE-1:0] pe_rst_n;
  wire  [NUM_PE-1:0] pe_released;

  // Host path
  wire         fifo_wr_en;
  wire  [17:0] fifo_wr_data;
  wire         fifo_almost_full;
  wire         fifo_rd_en;
  wire  [17:0] fifo_rd_data;
  wire         fifo_rd_empty;
  wire         core_busy;

  // Configuration
  wire  [6:0]  pe_cfg_valid;
  wire  [9:0]  pe_cfg_addr;
  wire  [31:0] pe_cfg_wdata;
  logic [27:0] pe_status_bus;
  wire         lock_mode;
  wire         hw_seg_start;
  wire         hw_seg_ok;
  wire         hw_valid;
  wire  [12:0] hw_addr;
  wire  [15:0] hw_data;
  wire         hw_ready;
  wire  [3:0]  lb_commit;
  wire  [3:0]  lb_free;
  wire  [6:0]  lb_users;
  wire  [7:0]  bank_state_bus;
  wire         scan_enable;
  wire  [9:0]  line_width;
  wire  [15:0] line_period;
  wire  [15:0] line_maxwait;
  wire  [2:0]  led_enable;
  wire  [3:0]  fmt_shift;
  wire         rb_valid;
  wire  [15:0] rb_addr;
  wire  [31:0] rb_data;
  wire         rb_ready;

  // AFE interface
  wire         afe_sample_drop;
  wire         afe_line_drop;
  wire         afe_line_done;
  wire  [11:0] afe_line_count;
  wire         afe_claim;
  wire  [1:0]  afe_claim_bank;
  wire         afe_write;
  wire  [1:0]  afe_write_bank;
  wire  [8:0]  afe_write_word;
  wire  [1:0]  afe_write_lane;
  wire  [15:0] afe_write_data;

  // Line buffers
  wire  [3:0][1:0]  bank_state;
  wire  [3:0]       bank_line_ready;
  wire  [3:0]       bank_load;
  wire  [3:0]       bank_write;
  wire  [3:0][8:0]  bank_word;
  wire  [3:0][1:0]  bank_write_lane;
  wire  [3:0][1:0]  bank_load_lane;
  wire  [3:0][15:0] bank_write_data;
  wire  [3:0][2:0]  bank_load_elem;
  wire  [3:0]       bank_load_lock;
  wire  [3:0]       bank_afe_claim;
  wire  [3:0]       bank_host_claim;
  wire  [3:0]       bank_line_done;
  wire  [3:0][6:0]  bank_release;
  wire  [3:0][63:0] bank_read_data;
  wire  [3:0]       bank_read_valid;
  wire  [3:0][2:0]  bank_read_elem;
  wire  [3:0][1:0]  bank_read_lane;
  wire  [3:0]       bank_read_lock;

  // Elements
  wire  [NUM_PE:0][15:0]   ring_data;
  wire  [NUM_PE:0]         ring_exit;
  wire  [NUM_PE:0]         ring_valid;
  wire  [NUM_PE:0]         ring_ready;
  wire  [NUM_PE-1:0]       lb_req_valid;
  wire  [NUM_PE-1:0][12:0] lb_req_addr;
  wire  [NUM_PE-1:0][1:0]  load_bank;
  wire  [NUM_PE-1:0]       lb_req_ready;
  wire  [NUM_PE-1:0]       lb_rsp_valid;
  wire  [NUM_PE-1:0][15:0] lb_rsp_data;
  wire  [NUM_PE-1:0][3:0]  lb_release;
  wire  [NUM_PE-1:0][3:0]  pe_status;
  wire  [NUM_PE-1:0][31:0] lock_instr_out;
  wire  [NUM_PE-1:0]       lock_instr_out_valid;
  wire  [31:0]             lock_instr_in;
  wire                     lock_instr_in_valid;
  wire                     lock_hold;
  wire  [NUM_PE-1:0]       pe_lock_hold;
  wire                     lock_hold_request;

  // Formatter and test
  wire  [7:0] fmt_out_data;
  wire        fmt_out_valid;
  wire  [7:0] scan_in;
  wire  [7:0] scan_out;

  // Synchronize rst_n into each clock domain
  rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rst_sync u_host_rst_sync (
    .clk       (host_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n)
  );

  // Soft-reset groups
  unit_reset u_lb_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .soft_rst   (soft_rst),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .released   (group_released[0]),
    .rst_n_out  (lb_rst_n)
  );

  unit_reset u_afe_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .soft_rst   (soft_rst),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .released   (group_released[1]),
    .rst_n_out  (afe_rst_n)
  );

  unit_reset u_lock_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .soft_rst   (soft_rst),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .released   (group_released[2]),
    .rst_n_out  (lock_rst_n)
  );

  unit_reset u_fmt_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .soft_rst   (soft_rst),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .released   (group_released[3]),
    .rst_n_out  (fmt_rst_n)
  );

  // Report release once every group and every element is out of reset
  assign units_released = (&group_released) & (&pe_released);

  // Host side
  host_port u_host_port (
    .clk              (host_clk),
    .rst_n            (host_rst_n),
    .host_data        (host_data),
    .host_valid       (host_valid),
    .host_ready       (host_ready),
    .fifo_wr_en       (fifo_wr_en),
    .fifo_wr_data     (fifo_wr_data),
    .fifo_almost_full (fifo_almost_full),
    .core_busy        (core_busy)
  );

  host_fifo u_host_fifo (
    .wr_clk         (host_clk),
    .wr_rst_n       (host_rst_n),
    .wr_en          (fifo_wr_en),
    .wr_data        (fifo_wr_data),
    .wr_almost_full (fifo_almost_full),
    .rd_clk         (core_clk),
    .rd_rst_n       (core_rst_n),
    .rd_en          (fifo_rd_en),
    .rd_data        (fifo_rd_data),
    .rd_empty       (fifo_rd_empty)
  );

  // Configuration
  cfg_regs #(
    .NUM_PE (NUM_PE)
  ) u_cfg (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .fifo_rd_en      (fifo_rd_en),
    .fifo_rd_data    (fifo_rd_data),
    .fifo_rd_empty   (fifo_rd_empty),
    .soft_rst        (soft_rst),
    .units_released  (units_released),
    .core_busy       (core_busy),
    .pe_cfg_valid    (pe_cfg_valid),
    .pe_cfg_addr     (pe_cfg_addr),
    .pe_cfg_wdata    (pe_cfg_wdata),
    .pe_status       (pe_status_bus),
    .lock_mode       (lock_mode),
    .hw_seg_start    (hw_seg_start),
    .hw_seg_ok       (hw_seg_ok),
    .hw_valid        (hw_valid),
    .hw_addr         (hw_addr),
    .hw_data         (hw_data),
    .hw_ready        (hw_ready),
    .lb_commit       (lb_commit),
    .lb_free         (lb_free),
    .lb_users        (lb_users),
    .bank_state      (bank_state_bus),
    .scan_enable     (scan_enable),
    .line_width      (line_width),
    .line_period     (line_period),
    .line_maxwait    (line_maxwait),
    .led_enable      (led_enable),
    .afe_sample_drop (afe_sample_drop),
    .afe_line_drop   (afe_line_drop),
    .afe_line_done   (afe_line_done),
    .afe_line_count  (afe_line_count),
    .fmt_shift       (fmt_shift),
    .rb_valid        (rb_valid),
    .rb_addr         (rb_addr),
    .rb_data         (rb_data),
    .rb_ready        (rb_ready),
    .fmt_released    (fmt_released),
    .irq             (irq)
  );

  always_comb begin
    pe_status_bus = '0;
    for (int k = 0; k < NUM_PE; k++) begin
      pe_status_bus[4*k +: 4] = pe_status[k];
    end
  end

  // AFE interface
  afe_if u_afe_if (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .line_rst_n   (afe_rst_n),
    .afe_sclk     (afe_sclk),
    .afe_en       (afe_en),
    .afe_data     (afe_data),
    .afe_chan     (afe_chan),
    .sensor_clk   (sensor_clk),
    .sensor_start (sensor_start),
    .sensor_led_r (sensor_led_r),
    .sensor_led_g (sensor_led_g),
    .sensor_led_b (sensor_led_b),
    .scan_enable  (scan_enable),
    .line_width   (line_width),
    .line_period  (line_period),
    .line_maxwait (line_maxwait),
    .led_enable   (led_enable),
    .sample_drop  (afe_sample_drop),
    .line_drop    (afe_line_drop),
    .line_done    (afe_line_done),
    .line_count   (afe_line_count),
    .bank_state   (bank_state_bus),
    .claim        (afe_claim),
    .claim_bank   (afe_claim_bank),
    .write        (afe_write),
    .write_bank   (afe_write_bank),
    .write_word   (afe_write_word),
    .write_lane   (afe_write_lane),
    .write_data   (afe_write_data)
  );

  // Line buffers
  lb_arbiter #(
    .NUM_PE (NUM_PE)
  ) u_lb_arbiter (
    .clk             (core_clk),
    .rst_n           (lb_rst_n),
    .lock_mode       (lock_mode),
    .req_valid       (lb_req_valid),
    .req_addr        (lb_req_addr),
    .req_ready       (lb_req_ready),
    .afe_claim       (afe_claim),
    .afe_claim_bank  (afe_claim_bank),
    .afe_write       (afe_write),
    .afe_write_bank  (afe_write_bank),
    .afe_write_word  (afe_write_word),
    .afe_write_lane  (afe_write_lane),
    .afe_write_data  (afe_write_data),
    .afe_line_done   (afe_line_done),
    .hw_seg_start    (hw_seg_start),
    .hw_seg_ok       (hw_seg_ok),
    .hw_valid        (hw_valid),
    .hw_addr         (hw_addr),
    .hw_data         (hw_data),
    .hw_ready        (hw_ready),
    .bank_state      (bank_state),
    .bank_load       (bank_load),
    .bank_write      (bank_write),
    .bank_word       (bank_word),
    .bank_write_lane (bank_write_lane),
    .bank_load_lane  (bank_load_lane),
    .bank_write_data (bank_write_data),
    .bank_load_elem  (bank_load_elem),
    .bank_load_lock  (bank_load_lock),
    .bank_afe_claim  (bank_afe_claim),
    .bank_host_claim (bank_host_claim),
    .bank_line_done  (bank_line_done)
  );

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    // Gather the releases of this bank
    for (genvar k = 0; k < 7; k++) begin : gen_release
      if (k < NUM_PE) begin : gen_used
        assign bank_release[b][k] = lb_release[k][b];
      end else begin : gen_unused
        assign bank_release[b][k] = 1'b0;
      end
    end

    lb_bank u_bank (
      .clk         (core_clk),
      .rst_n       (lb_rst_n),
      .load        (bank_load[b]),
      .write       (bank_write[b]),
      .word        (bank_word[b]),
      .write_lane  (bank_write_lane[b]),
      .load_lane   (bank_load_lane[b]),
      .write_data  (bank_write_data[b]),
      .load_elem   (bank_load_elem[b]),
      .load_lock   (bank_load_lock[b]),
      .afe_claim   (bank_afe_claim[b]),
      .host_claim  (bank_host_claim[b]),
      .commit      (lb_commit[b]),
      .force_free  (lb_free[b]),
      .line_done   (bank_line_done[b]),
      .release_req (bank_release[b]),
      .users       (lb_users & PE_MASK),
      .state       (bank_state[b]),
      .line_ready  (bank_line_ready[b]),
      .read_data   (bank_read_data[b]),
      .read_valid  (bank_read_valid[b]),
      .read_elem   (bank_read_elem[b]),
      .read_lane   (bank_read_lane[b]),
      .read_lock   (bank_read_lock[b])
    );

    assign bank_state_bus[2*b +: 2] = bank_state[b];
  end

  lb_xbar #(
    .NUM_PE (NUM_PE)
  ) u_lb_xbar (
    .clk        (core_clk),
    .rst_n      (lb_rst_n),
    .read_data  (bank_read_data),
    .read_valid (bank_read_valid),
    .read_elem  (bank_read_elem),
    .read_lane  (bank_read_lane),
    .read_lock  (bank_read_lock),
    .rsp_valid  (lb_rsp_valid),
    .rsp_data   (lb_rsp_data)
  );

  // Processing elements on the ring
  // Link k enters element k, and link NUM_PE leaves the last element for the formatter.
  for (genvar k = 0; k < NUM_PE; k++) begin : gen_pe
    wire       reset_released;
    wire [3:0] status;

    unit_reset u_pe_reset (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .soft_rst   (soft_rst),
      .test_mode  (test_mode),
      .test_rst_n (rst_n),
      .released   (reset_released),
      .rst_n_out  (pe_rst_n[k])
    );

    pe u_pe (
      .clk                  (core_clk),
      .rst_n                (pe_rst_n[k]),
      .ring_in_data         (ring_data[k]),
      .ring_in_exit         (ring_exit[k]),
      .ring_in_valid        (ring_valid[k]),
      .ring_in_ready        (ring_ready[k]),
      .ring_out_data        (ring_data[k+1]),
      .ring_out_exit        (ring_exit[k+1]),
      .ring_out_valid       (ring_valid[k+1]),
      .ring_out_ready       (ring_ready[k+1]),
      .lb_req_valid         (lb_req_valid[k]),
      .lb_req_addr          (lb_req_addr[k]),
      .lb_req_ready         (lb_req_ready[k]),
      .lb_rsp_valid         (lb_rsp_valid[k]),
      .lb_rsp_data          (lb_rsp_data[k]),
      .lb_release           (lb_release[k]),
      .lb_line_ready        (bank_line_ready),
      .cfg_valid            (pe_cfg_valid[k]),
      .cfg_addr             (pe_cfg_addr),
      .cfg_wdata            (pe_cfg_wdata),
      .pe_status            (status),
      .lock_mode            (lock_mode),
      .lock_hold            (pe_lock_hold[k]),
      .lock_instr_in        (lock_instr_in),
      .lock_instr_in_valid  (lock_instr_in_valid),
      .lock_instr_out       (lock_instr_out[k]),
      .lock_instr_out_valid (lock_instr_out_valid[k]),
      .elem_id              (3'(k)),
      .scan_en              (scan_en),
      .test_mode            (test_mode),
      .scan_in              (scan_in[k]),
      .scan_out             (scan_out[k])
    );

    assign pe_status[k] = status;
    assign pe_released[k] = reset_released & status[2];
    assign load_bank[k] = lb_req_addr[k][12:11];
  end

  for (genvar k = NUM_PE; k < 8; k++) begin : gen_scan_spare
    assign scan_out[k] = 1'b0;
  end

  // Lockstep broadcast
  lock_bcast u_lock_bcast (
    .clk             (core_clk),
    .rst_n           (lock_rst_n),
    .instr_out       (lock_instr_out[0]),
    .instr_out_valid (lock_instr_out_valid[0]),
    .instr_in        (lock_instr_in),
    .instr_in_valid  (lock_instr_in_valid),
    .hold_request    (lock_hold_request),
    .lock_hold       (lock_hold)
  );

  // Only element 0 holds its fetch
  assign pe_lock_hold = NUM_PE'(lock_hold);

  // Formatter on the wrap hop
  assign ring_exit[0] = 1'b0;

  formatter u_formatter (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .unit_rst_n        (fmt_rst_n),
    .lock_mode         (lock_mode),
    .fmt_shift         (fmt_shift),
    .ring_in_data      (ring_data[NUM_PE]),
    .ring_in_exit      (ring_exit[NUM_PE]),
    .ring_in_valid     (ring_valid[NUM_PE]),
    .ring_in_ready     (ring_ready[NUM_PE]),
    .ring_out_data     (ring_data[0]),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_ready    (ring_ready[0]),
    .rb_valid          (rb_valid),
    .rb_addr           (rb_addr),
    .rb_data           (rb_data),
    .rb_ready          (rb_ready),
    .lock_hold_request (lock_hold_request),
    .released          (fmt_released),
    .out_clk           (out_clk),
    .out_data          (fmt_out_data),
    .out_valid         (fmt_out_valid),
    .out_ready         (out_ready)
  );

  // Scan and port multiplexing
  test_ctrl u_test_ctrl (
    .test_mode      (test_mode),
    .host_data_in   (host_data[7:0]),
    .scan_in        (scan_in),
    .out_data_func  (fmt_out_data),
    .out_valid_func (fmt_out_valid),
    .scan_out       (scan_out),
    .out_data_pad   (out_data),
    .out_valid_pad  (out_valid)
  );

  // Check the uncontended load latency
  // A load meets no other request when no element holds one, no host write is
  // buffered, and no other load or AFE write goes to its bank in that cycle.
  logic [NUM_PE-1:0] load_taken;
  logic [NUM_PE-1:0] load_alone;
  wire               lock_load;

  always_comb begin
    for (int k = 0; k < NUM_PE; k++) begin
      load_taken[k] = lb_req_valid[k] & lb_req_ready[k] & ~lock_mode;
    end
    for (int k = 0; k < NUM_PE; k++) begin
      load_alone[k] = load_taken[k] & (&lb_req_ready) & hw_ready;
      if (afe_write && (afe_write_bank == load_bank[k])) begin
        load_alone[k] = 1'b0;
      end
      for (int j = 0; j < NUM_PE; j++) begin
        if ((j != k) && load_taken[j] && (load_bank[j] == load_bank[k])) begin
          load_alone[k] = 1'b0;
        end
      end
    end
  end

  // A lockstep load that meets an AFE write, or a host write that has waited a cycle, loses its
  // bank and is never answered.
  assign lock_load = lock_mode & lb_req_valid[0] & ~bank_write[load_bank[0]];

  always @(posedge core_clk) begin
    if (units_released && $past(units_released, 4)) begin
      assert (($past(load_alone, 4) & ~lb_rsp_valid) == '0);
      assert (!$past(lock_load, 4) || (&lb_rsp_valid));
    end
  end

endmodule
