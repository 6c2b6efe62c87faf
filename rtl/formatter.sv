// Output formatter

module formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        unit_rst_n,
  input  logic        lock_mode,
  input  logic [3:0]  fmt_shift,

  // Wrap hop from the last element
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_exit,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,

  // Wrap hop to element 0
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  // Readback records
  input  logic        rb_valid,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_data,
  output logic        rb_ready,

  output logic        lock_hold_request,
  output logic        released,

  // Output port
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] IMAGE  = 2'd1;
  localparam logic [1:0] RECORD = 2'd2;

  logic                     fifo_open;
  logic                     take_exit;
  logic                     push;
  logic                     pop;
  logic [31:0][15:0]        fifo_word;
  logic [4:0]               write_ptr;
  logic [4:0]               read_ptr;
  logic [5:0]               count;
  logic signed [15:0]       head_word;
  logic signed [15:0]       head_shifted;
  logic [7:0]               head_byte;
  logic [5:0]               idle_cycles;
  logic                     image_due;
  logic [3:0]               packet_last;
  logic [1:0]               mode;
  logic [3:0]               remaining;
  logic [2:0]               record_index;
  logic [7:0]               record_byte;
  logic                     ready_sync;
  logic                     out_clk_q;
  logic                     slot;
  logic                     step;
  logic                     send;
  logic [7:0]               send_byte;
  logic                     flush;
  logic [4:0]               record_wait;

  // Mark the formatter out of reset
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Route the wrap hop by the exit bit
  // In lockstep an exit word moves only together with the zero word to element 0.
  assign fifo_open = released & ~count[5];
  assign take_exit = fifo_open & (~lock_mode | ring_out_ready);
  assign push = ring_in_valid & ring_in_exit & take_exit;
  assign ring_in_ready = ring_in_exit ? take_exit : ring_out_ready;
  assign ring_out_valid = ring_in_valid & (~ring_in_exit | (lock_mode & fifo_open));
  assign ring_out_data = ring_in_exit ? 16'd0 : ring_in_data;

  // Sample FIFO
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_ptr] <= ring_in_data;
    end
  end

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 5'd1;
      end
      count <= count + 6'(push) - 6'(pop);
    end
  end

  assign lock_hold_request = lock_mode & (count[5] | count[4]);

  // Check the room under lock_hold
  // Element 0 holds its fetch two cycles after the request, and its last broadcast word issues
  // three cycles after that, so at most seven words arrive once 16 are held.
  always @(posedge clk) begin
    if (unit_rst_n && lock_mode && push) begin
      assert (count < 6'd23);
    end
  end

  // Convert the head word to a byte
  assign head_word = fifo_word[read_ptr];
  assign head_shifted = head_word >>> fmt_shift;

  always_ff @(posedge clk) begin
    if (head_shifted < 0) begin
      head_byte <= 8'd0;
    end else if (head_shifted > 16'sd255) begin
      head_byte <= 8'd255;
    end else begin
      head_byte <= head_shifted[7:0];
    end
  end

  // Count cycles since the last sample arrived
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      idle_cycles <= '0;
    end else if (push) begin
      idle_cycles <= '0;
    end else if (!idle_cycles[5]) begin
      idle_cycles <= idle_cycles + 6'd1;
    end
  end

  assign image_due = count[5] | count[4] | ((count != '0) & idle_cycles[5]);
  assign packet_last = (count[5] | count[4]) ? 4'd15 : count[3:0] - 4'd1;

  // Divide the core clock for out_clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk_q <= 1'b0;
    end else begin
      out_clk_q <= ~out_clk_q;
    end
  end

  assign out_clk = out_clk_q;

  // Synchronize out_ready
  sync_2ff #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (out_ready),
    .q     (ready_sync)
  );

  // Choose the next byte in the cycle in which out_clk falls
  // A packet under way goes on through a soft reset, so the SoC never loses its framing.
  assign slot = out_clk_q;
  assign step = slot & ready_sync;
  assign send = step & ((mode != IDLE) | (released & (rb_valid | image_due)));

  always_comb begin
    case (record_index)
      3'd0: record_byte = rb_addr[7:0];
      3'd1: record_byte = rb_addr[15:8];
      3'd2: record_byte = rb_data[7:0];
      3'd3: record_byte = rb_data[15:8];
      3'd4: record_byte = rb_data[23:16];
      default: record_byte = rb_data[31:24];
    endcase
  end

  always_comb begin
    case (mode)
      IMAGE: send_byte = (flush | ~released) ? 8'h00 : head_byte;
      RECORD: send_byte = record_byte;
      default: send_byte = rb_valid ? 8'h80 : {4'h0, packet_last};
    endcase
  end

  assign pop = step & (mode == IMAGE) & ~flush & released;
  assign rb_ready = step & (mode == RECORD) & (record_index == 3'd5);

  // Fill the rest of an image packet with zeros once its samples were lost to a soft reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (mode != IMAGE) begin
      flush <= 1'b0;
    end else if (!released) begin
      flush <= 1'b1;
    end
  end

  // Packet sequence
  // The sequence runs on rst_n alone, so that a soft reset finishes the packet under way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      remaining <= '0;
      record_index <= '0;
    end else if (step) begin
      case (mode)
        IMAGE: begin
          remaining <= remaining - 4'd1;
          if (remaining == '0) begin
            mode <= IDLE;
          end
        end
        RECORD: begin
          record_index <= record_index + 3'd1;
          if (record_index == 3'd5) begin
            mode <= IDLE;
          end
        end
        default: begin
          record_index <= '0;
          remaining <= packet_last;
          if (rb_valid) begin
            mode <= RECORD;
          end else if (image_due) begin
            mode <= IMAGE;
          end
        end
      endcase
    end
  end

  // Check the readback record's longest wait
  // A record waits for the rest of an image packet at most, so it is taken by its 23rd byte
  // slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_wait <= '0;
    end else if (!rb_valid || rb_ready) begin
      record_wait <= '0;
    end else if (step) begin
      record_wait <= record_wait + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (record_wait <= 5'd22);
    end
  end

  // Port registers load only as out_clk falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (slot) begin
      out_valid <= send;
      if (send) begin
        out_data <= send_byte;
      end
    end
  end

endmodule
