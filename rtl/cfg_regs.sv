// Configuration registers

module cfg_regs #(
  parameter int NUM_PE = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        fifo_rd_en,
  input  logic [17:0] fifo_rd_data,
  input  logic        fifo_rd_empty,

  output logic        soft_rst,
  input  logic        units_released,
  output logic        core_busy,

  output logic [6:0]  pe_cfg_valid,
  output logic [9:0]  pe_cfg_addr,
  output logic [31:0] pe_cfg_wdata,
  input  logic [27:0] pe_status,
  output logic        lock_mode,

  output logic        hw_seg_start,
  input  logic        hw_seg_ok,
  output logic        hw_valid,
  output logic [12:0] hw_addr,
  output logic [15:0] hw_data,
  input  logic        hw_ready,

  output logic [3:0]  lb_commit,
  output logic [3:0]  lb_free,
  output logic [6:0]  lb_users,
  input  logic [7:0]  bank_state,

  output logic        scan_enable,
  output logic [9:0]  line_width,
  output logic [15:0] line_period,
  output logic [15:0] line_maxwait,
  output logic [2:0]  led_enable,
  input  logic        afe_sample_drop,
  input  logic        afe_line_drop,
  input  logic        afe_line_done,
  input  logic [11:0] afe_line_count,

  output logic [3:0]  fmt_shift,
  output logic        rb_valid,
  output logic [15:0] rb_addr,
  output logic [31:0] rb_data,
  input  logic        rb_ready,
  input  logic        fmt_released,

  output logic        irq
);

  localparam logic [6:0] ELEMENT_MASK = 7'((1 << NUM_PE) - 1);
  localparam logic [27:0] STATUS_MASK = 28'((64'd1 << (4 * NUM_PE)) - 64'd1);
  localparam logic [15:0] ID_CHIP = 16'h5249;

  localparam logic [15:0] HEADER_WRITE = 16'h1000;
  localparam logic [15:0] HEADER_READ = 16'h2000;
  localparam logic [8:0] HEADER_STRIP = 9'h060;
  localparam logic [1:0] TAG_LAST = 2'b11;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_DISCARD_COUNT = 16'h0006;
  localparam logic [15:0] ADDR_LINE_WIDTH = 16'h0007;
  localparam logic [15:0] ADDR_LINE_PERIOD = 16'h0008;
  localparam logic [15:0] ADDR_LINE_MAXWAIT = 16'h0009;
  localparam logic [15:0] ADDR_AFE_CTRL = 16'h000A;
  localparam logic [15:0] ADDR_LB_USERS = 16'h000B;
  localparam logic [15:0] ADDR_LB_COMMIT = 16'h000C;
  localparam logic [15:0] ADDR_LB_FREE = 16'h000D;
  localparam logic [15:0] ADDR_FMT_SHIFT = 16'h000E;
  localparam logic [15:0] ADDR_PE_STATUS = 16'h000F;
  localparam logic [15:0] ADDR_PE_START = 16'h0010;
  localparam logic [15:0] ADDR_PE_HALT = 16'h0011;

  localparam logic [9:0] CFG_START = 10'h200;
  localparam logic [9:0] CFG_HALT = 10'h201;

  localparam int IRQ_SAMPLE_DROP = 0;
  localparam int IRQ_STRIP_DISCARD = 1;
  localparam int IRQ_UCODE_REFUSED = 2;
  localparam int IRQ_MODE_REFUSED = 3;
  localparam int IRQ_HOST_ERROR = 4;
  localparam int IRQ_PE_ERROR = 5;
  localparam int IRQ_LINE_DONE = 6;

  typedef enum logic [3:0] {
    ST_HEADER,
    ST_WRITE_ADDR,
    ST_WRITE_LOW,
    ST_WRITE_HIGH,
    ST_WRITE_EXEC,
    ST_READ_ADDR,
    ST_READ_EXEC,
    ST_READ_SEND,
    ST_STRIP_ADDR,
    ST_STRIP_START,
    ST_STRIP_CHECK,
    ST_STRIP_DATA
  } state_t;

  state_t      state;
  logic        word_ready;
  logic        take;
  logic [15:0] word;
  logic        word_last;
  logic        header_write;
  logic        header_read;
  logic        header_strip;
  logic        header_known;

  logic [15:0] command_addr;
  logic [31:0] command_data;
  logic        strip_quad;
  logic        segment_ok;
  logic [12:0] next_addr;
  logic [12:0] stepped_addr;
  logic        lane_wrap;
  logic        sample_take;
  logic        discard_take;

  logic [1:0]  start_wait;
  logic [2:0]  start_age;
  logic        reset_seen = 1'b0;

  logic [27:0] pe_status_reg;
  logic [6:0]  pe_halted;
  logic [6:0]  pe_drained;
  logic [6:0]  pe_error;
  logic [6:0]  pe_error_prev;

  logic        write_strobe;
  logic        window_hit;
  logic [2:0]  window_element;
  logic        ucode_offset;
  logic        register_offset;
  logic        element_write;
  logic [6:0]  window_targets;
  logic [6:0]  element_refused;
  logic        ctrl_write;
  logic        soft_start;
  logic        mode_change;
  logic        elements_idle;
  logic [3:0]  soft_count;

  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [6:0]  irq_set;
  logic [6:0]  irq_clear;
  logic [15:0] drop_samples;
  logic [15:0] drop_lines;
  logic [15:0] discard_samples;
  logic [3:0]  free_banks;
  logic [7:0]  revision;
  logic [31:0] read_value;

  // Take words from the FIFO

  assign word_ready = ~fifo_rd_empty & ~core_busy;
  assign word = fifo_rd_data[15:0];
  assign word_last = fifo_rd_data[17:16] == TAG_LAST;
  assign header_write = word == HEADER_WRITE;
  assign header_read = word == HEADER_READ;
  assign header_strip = word[15:7] == HEADER_STRIP;
  assign header_known = header_write | header_read | header_strip;

  // Hold a header back until the previous strip write has gone, so that the next packet
  // cannot commit or restart a bank under it. Behind a start it also waits for the status copy.
  always_comb begin
    case (state)
      ST_HEADER:     take = word_ready & ~hw_valid & (start_wait == 2'd0);
      ST_WRITE_ADDR: take = word_ready;
      ST_WRITE_LOW:  take = word_ready;
      ST_WRITE_HIGH: take = word_ready;
      ST_READ_ADDR:  take = word_ready;
      ST_STRIP_ADDR: take = word_ready;
      ST_STRIP_DATA: take = word_ready & (~segment_ok | ~hw_valid | hw_ready);
      default:       take = 1'b0;
    endcase
  end

  assign fifo_rd_en = take;

  // Sequence the packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_HEADER;
    end else begin
      unique case (state)
        ST_HEADER: begin
          if (take) begin
            if (header_write) begin
              state <= ST_WRITE_ADDR;
            end else if (header_read) begin
              state <= ST_READ_ADDR;
            end else if (header_strip) begin
              state <= ST_STRIP_ADDR;
            end
          end
        end
        ST_WRITE_ADDR: begin
          if (take) begin
            state <= ST_WRITE_LOW;
          end
        end
        ST_WRITE_LOW: begin
          if (take) begin
            state <= ST_WRITE_HIGH;
          end
        end
        ST_WRITE_HIGH: begin
          if (take) begin
            state <= ST_WRITE_EXEC;
          end
        end
        ST_WRITE_EXEC: begin
          state <= ST_HEADER;
        end
        ST_READ_ADDR: begin
          if (take) begin
            state <= ST_READ_EXEC;
          end
        end
        ST_READ_EXEC: begin
          state <= ST_READ_SEND;
        end
        ST_READ_SEND: begin
          if (rb_valid & rb_ready) begin
            state <= ST_HEADER;
          end
        end
        ST_STRIP_ADDR: begin
          if (take) begin
            state <= ST_STRIP_START;
          end
        end
        ST_STRIP_START: begin
          state <= ST_STRIP_CHECK;
        end
        ST_STRIP_CHECK: begin
          state <= ST_STRIP_DATA;
        end
        ST_STRIP_DATA: begin
          if (take & word_last) begin
            state <= ST_HEADER;
          end
        end
      endcase
    end
  end

  // Collect address and data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_addr <= '0;
      command_data <= '0;
      strip_quad <= 1'b0;
    end else if (take) begin
      if (state == ST_HEADER) begin
        strip_quad <= word[6];
      end
      if (state == ST_WRITE_ADDR || state == ST_READ_ADDR) begin
        command_addr <= word;
      end
      if (state == ST_WRITE_LOW) begin
        command_data[15:0] <= word;
      end
      if (state == ST_WRITE_HIGH) begin
        command_data[31:16] <= word;
      end
    end
  end

  // Strip segments

  assign sample_take = take & (state == ST_STRIP_DATA) & segment_ok;
  assign discard_take = take & (state == ST_STRIP_DATA) & ~segment_ok;

  // Step the sample address
  assign lane_wrap = strip_quad ? (next_addr[1:0] == 2'd3) : next_addr[1];

  always_comb begin
    if (lane_wrap) begin
      stepped_addr = {next_addr[12:11], next_addr[10:2] + 9'd1, 2'd0};
    end else begin
      stepped_addr = {next_addr[12:2], next_addr[1:0] + 2'd1};
    end
  end

  // Announce the segment and check its bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_seg_start <= 1'b0;
      segment_ok <= 1'b0;
    end else begin
      hw_seg_start <= take & (state == ST_STRIP_ADDR);
      if (state == ST_STRIP_CHECK) begin
        segment_ok <= hw_seg_ok;
      end
    end
  end

  // Write the samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_addr <= '0;
      hw_addr <= '0;
      hw_data <= '0;
      hw_valid <= 1'b0;
    end else if (take & (state == ST_STRIP_ADDR)) begin
      next_addr <= word[12:0];
      hw_addr <= word[12:0];
    end else if (sample_take) begin
      next_addr <= stepped_addr;
      hw_addr <= next_addr;
      hw_data <= word;
      hw_valid <= 1'b1;
    end else if (hw_ready) begin
      hw_valid <= 1'b0;
    end
  end

  // Element status

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_status_reg <= '0;
      pe_error_prev <= '0;
    end else begin
      pe_status_reg <= pe_status & STATUS_MASK;
      pe_error_prev <= pe_error;
    end
  end

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      pe_halted[k] = pe_status_reg[4*k];
      pe_drained[k] = pe_status_reg[4*k+1];
      pe_error[k] = pe_status_reg[4*k+3];
    end
  end

  // Hold the next packet behind a start
  // The status copy shows a started element running and its error clear five cycles after the
  // start executes. A two-word read would be executed in the third, so the next header waits two
  // cycles, and every packet after a start is judged on the new status.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_wait <= '0;
    end else if (write_strobe & (command_addr == ADDR_PE_START)) begin
      start_wait <= 2'd2;
    end else if (start_wait != 2'd0) begin
      start_wait <= start_wait - 2'd1;
    end
  end

  // Check that no packet is executed before the status copy shows the start
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_age <= 3'd7;
    end else if (write_strobe & (command_addr == ADDR_PE_START)) begin
      start_age <= 3'd1;
    end else if (start_age != 3'd7) begin
      start_age <= start_age + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && (write_strobe || state == ST_READ_EXEC)) begin
      assert (start_age >= 3'd5);
    end
  end

  // Decode the write

  assign write_strobe = state == ST_WRITE_EXEC;
  assign window_hit = command_addr[15:13] == 3'b100;
  assign ucode_offset = command_addr[9:8] == 2'b00;
  assign register_offset = command_addr[9:4] == 6'h10;
  assign element_write = window_hit & (ucode_offset | register_offset);
  assign window_element = command_addr[12:10];

  // Address every element from window 7
  always_comb begin
    if (window_element == 3'd7) begin
      window_targets = ELEMENT_MASK;
    end else begin
      window_targets = ELEMENT_MASK & (7'd1 << window_element);
    end
  end

  assign element_refused = window_targets & ~pe_halted;

  assign ctrl_write = write_strobe & (command_addr == ADDR_CTRL);
  assign soft_start = ctrl_write & command_data[0];
  assign mode_change = command_data[1] != lock_mode;
  assign elements_idle = &((pe_halted & pe_drained) | ~ELEMENT_MASK);

  // Send element writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_cfg_valid <= '0;
      pe_cfg_addr <= '0;
      pe_cfg_wdata <= '0;
    end else if (write_strobe & element_write) begin
      pe_cfg_valid <= window_targets & pe_halted;
      pe_cfg_addr <= command_addr[9:0];
      pe_cfg_wdata <= command_data;
    end else if (write_strobe & (command_addr == ADDR_PE_START)) begin
      pe_cfg_valid <= command_data[6:0] & ELEMENT_MASK;
      pe_cfg_addr <= CFG_START;
      pe_cfg_wdata <= {24'd0, command_data[15:8]};
    end else if (write_strobe & (command_addr == ADDR_PE_HALT)) begin
      pe_cfg_valid <= command_data[6:0] & ELEMENT_MASK;
      pe_cfg_addr <= CFG_HALT;
      pe_cfg_wdata <= command_data;
    end else begin
      pe_cfg_valid <= '0;
    end
  end

  // Soft reset

  // Time the pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_rst <= 1'b0;
      soft_count <= '0;
    end else if (soft_start) begin
      soft_rst <= 1'b1;
      soft_count <= 4'd15;
    end else if (soft_rst) begin
      soft_rst <= soft_count != 4'd0;
      soft_count <= soft_count - 4'd1;
    end
  end

  // Hold the FIFO until every unit is out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= soft_start | soft_rst | ~units_released;
    end
  end

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_mode <= 1'b0;
      scan_enable <= 1'b0;
      irq_enable <= '0;
      line_width <= 10'd512;
      line_period <= '0;
      line_maxwait <= '0;
      led_enable <= 3'b111;
      lb_users <= ELEMENT_MASK;
      fmt_shift <= 4'd7;
    end else if (write_strobe) begin
      case (command_addr)
        ADDR_CTRL: begin
          scan_enable <= command_data[2];
          if (elements_idle) begin
            lock_mode <= command_data[1];
          end
        end
        ADDR_IRQ_ENABLE: irq_enable <= command_data[6:0];
        ADDR_LINE_WIDTH: line_width <= command_data[9:0];
        ADDR_LINE_PERIOD: line_period <= command_data[15:0];
        ADDR_LINE_MAXWAIT: line_maxwait <= command_data[15:0];
        ADDR_AFE_CTRL: led_enable <= command_data[2:0];
        ADDR_LB_USERS: lb_users <= command_data[6:0] & ELEMENT_MASK;
        ADDR_FMT_SHIFT: fmt_shift <= command_data[3:0];
        default: ;
      endcase
    end
  end

  // Pulse bank commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_commit <= '0;
      lb_free <= '0;
    end else begin
      lb_commit <= (write_strobe & (command_addr == ADDR_LB_COMMIT)) ? command_data[3:0] : 4'd0;
      lb_free <= (write_strobe & (command_addr == ADDR_LB_FREE)) ? command_data[3:0] : 4'd0;
    end
  end

  // Interrupts

  // Collect events
  // A new event wins over a clear in the same cycle, so that no event is lost.
  always_comb begin
    irq_set = '0;
    irq_set[IRQ_SAMPLE_DROP] = afe_sample_drop | afe_line_drop;
    irq_set[IRQ_STRIP_DISCARD] = (state == ST_STRIP_CHECK) & ~hw_seg_ok;
    irq_set[IRQ_UCODE_REFUSED] = write_strobe & element_write & (element_refused != '0);
    irq_set[IRQ_MODE_REFUSED] = ctrl_write & mode_change & ~elements_idle;
    irq_set[IRQ_HOST_ERROR] = take & (state == ST_HEADER) & ~header_known;
    irq_set[IRQ_PE_ERROR] = |(pe_error & ~pe_error_prev);
    irq_set[IRQ_LINE_DONE] = afe_line_done;
  end

  assign irq_clear = (write_strobe & (command_addr == ADDR_IRQ_STATUS)) ? command_data[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Count drops and discards
  // An event in the cycle of the clearing write is kept as the first count after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_samples <= '0;
      drop_lines <= '0;
    end else if (write_strobe & (command_addr == ADDR_DROP_COUNT)) begin
      drop_samples <= {15'd0, afe_sample_drop};
      drop_lines <= {15'd0, afe_line_drop};
    end else begin
      if (afe_sample_drop & (drop_samples != 16'hFFFF)) begin
        drop_samples <= drop_samples + 16'd1;
      end
      if (afe_line_drop & (drop_lines != 16'hFFFF)) begin
        drop_lines <= drop_lines + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_samples <= '0;
    end else if (write_strobe & (command_addr == ADDR_DISCARD_COUNT)) begin
      discard_samples <= '0;
    end else if (discard_take & (discard_samples != 16'hFFFF)) begin
      discard_samples <= discard_samples + 16'd1;
    end
  end

  // Readback

  // Read the revision from its tie cells
  revision_id u_revision (
    .revision (revision)
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      free_banks[b] = bank_state[2*b+:2] == 2'd0;
    end
  end

  // Select the read value
  always_comb begin
    case (command_addr)
      ADDR_ID:            read_value = {ID_CHIP, revision, 8'(NUM_PE)};
      ADDR_CTRL:          read_value = {29'd0, scan_enable, lock_mode, 1'b0};
      ADDR_STATUS:        read_value = {4'd0, afe_line_count, 4'd0, free_banks, bank_state};
      ADDR_IRQ_STATUS:    read_value = {25'd0, irq_status};
      ADDR_IRQ_ENABLE:    read_value = {25'd0, irq_enable};
      ADDR_DROP_COUNT:    read_value = {drop_lines, drop_samples};
      ADDR_DISCARD_COUNT: read_value = {16'd0, discard_samples};
      ADDR_LINE_WIDTH:    read_value = {22'd0, line_width};
      ADDR_LINE_PERIOD:   read_value = {16'd0, line_period};
      ADDR_LINE_MAXWAIT:  read_value = {16'd0, line_maxwait};
      ADDR_AFE_CTRL:      read_value = {29'd0, led_enable};
      ADDR_LB_USERS:      read_value = {25'd0, lb_users};
      ADDR_FMT_SHIFT:     read_value = {28'd0, fmt_shift};
      ADDR_PE_STATUS:     read_value = {4'd0, pe_status_reg};
      default:            read_value = '0;
    endcase
  end

  // Offer the record once the formatter is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_addr <= '0;
      rb_data <= '0;
    end else if (state == ST_READ_EXEC) begin
      rb_addr <= command_addr;
      rb_data <= read_value;
    end else if (state == ST_READ_SEND) begin
      if (rb_valid & rb_ready) begin
        rb_valid <= 1'b0;
      end else if (fmt_released) begin
        rb_valid <= 1'b1;
      end
    end
  end

endmodule
