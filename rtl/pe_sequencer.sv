// Sequencer and instruction fetch

module pe_sequencer
  import pe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lock_mode,
  input  logic        leader,
  input  logic        lock_hold,
  input  logic [3:0]  line_ready,

  input  logic        start,
  input  logic [7:0]  start_pc,
  input  logic        halt_request,

  output logic        fetch_read,
  output logic [7:0]  fetch_address,
  input  logic [31:0] fetch_data,

  input  logic [31:0] lock_instr,
  input  logic        lock_instr_valid,
  output logic [31:0] broadcast_instr,
  output logic        broadcast_valid,

  output logic        running,
  output logic [31:0] decode_instr,
  output logic        decode_valid,
  input  logic        decode_stall,
  input  logic        decode_redirect,
  input  logic        decode_loop,
  input  logic        issue_halt,
  input  logic        issue_branch,
  input  logic        issue_loop,
  input  logic        issue_waitrdy,
  input  logic [15:0] issue_count
);

  logic [31:0] instr;
  logic        instr_valid;
  logic [7:0]  instr_pc;
  logic        instr_looped;
  logic [31:0] hold_instr;
  logic        hold_valid;
  logic [7:0]  hold_pc;
  logic [7:0]  decode_pc;
  logic        read_done;
  logic [7:0]  read_pc;
  logic        read_looped;
  logic [7:0]  next_pc;
  logic [7:0]  loop_start;
  logic [7:0]  loop_end;
  logic [15:0] loop_count;
  logic        resolve_pending;
  logic        bank_wait;
  logic [1:0]  wait_bank;
  logic        halt_seen;

  logic [4:0]  instr_op;
  logic        instr_jump;
  logic        instr_halt;
  logic        instr_resolves;
  logic        running_next;
  logic        fetching;
  logic        leader_jump;
  logic        redirect;
  logic        redirect_loop;
  logic [7:0]  target;
  logic        bank_ready;
  logic        resolved;
  logic        pending_next;
  logic        halt_seen_next;
  logic        block;
  logic        sequential_read;
  logic        redirect_read;
  logic        flush;
  logic        younger_in_instr;
  logic        squash_looped;
  logic        count_is_one;
  logic        count_is_zero;
  logic        sequential_back;
  logic        sequential_step;
  logic [7:0]  sequential_next;
  logic        redirect_back;
  logic        redirect_step;
  logic [7:0]  redirect_next;
  logic [15:0] count_decrement;
  logic [15:0] count_increment;
  logic [15:0] redirect_count;
  logic        loop_step;
  logic [7:0]  read_next;
  logic [15:0] count_next;
  logic        instr_valid_next;

  // Capture the RAM word with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instr        <= 32'd0;
      instr_pc     <= 8'd0;
      instr_looped <= 1'b0;
    end else begin
      instr        <= fetch_data;
      instr_pc     <= read_pc;
      instr_looped <= read_looped;
    end
  end

  // Decode the word for the broadcast
  assign instr_op       = instr[31:27];
  assign instr_jump     = (instr_op == OP_JMP);
  assign instr_halt     = (instr_op == OP_HALT);
  assign instr_resolves = (instr_op == OP_LOOP) || (instr_op == OP_BZ) || (instr_op == OP_BNZ)
                       || (instr_op == OP_BLT) || (instr_op == OP_WAITRDY);

  assign broadcast_instr = instr;

  // Feed decode from the hold register first
  assign decode_instr = hold_valid ? hold_instr : instr;
  assign decode_pc    = hold_valid ? hold_pc : instr_pc;
  assign decode_valid = running & (hold_valid | (instr_valid & !lock_mode));

  // Track the run state
  assign running_next = start | (running & !halt_request & !issue_halt);
  assign fetching     = running & running_next;

  // Redirect from decode, or in lockstep from the leader's broadcast and its own decode
  assign leader_jump   = leader & broadcast_valid & instr_jump;
  assign redirect      = leader_jump | decode_redirect;
  assign redirect_loop = !leader_jump & decode_loop;

  always_comb begin
    if (leader_jump) begin
      target = instr[7:0];
    end else if (decode_loop) begin
      target = decode_pc + 8'd1;
    end else begin
      target = decode_instr[7:0];
    end
  end

  // The leader holds its fetch after broadcasting a branch, loop or WAITRDY until its own
  // decode of that word settles it.
  assign bank_ready = line_ready[decode_instr[1:0]];
  assign resolved   = issue_branch | issue_loop | (issue_waitrdy & bank_ready)
                    | (bank_wait & line_ready[wait_bank]);

  assign pending_next   = leader & !start & !halt_request
                        & ((resolve_pending & !resolved) | (broadcast_valid & instr_resolves));
  assign halt_seen_next = leader & !start & (halt_seen | (broadcast_valid & instr_halt));
  assign block          = pending_next | halt_seen_next | lock_hold | !fetching;

  // Read the RAM only when the word will find room in the instruction register. A redirect
  // never comes with a stall or a pending branch, so its read is known early.
  assign sequential_read = lock_mode ? (leader & !block) : (fetching & !decode_stall);
  assign redirect_read   = lock_mode ? (leader & fetching & !lock_hold & !halt_seen) : fetching;
  assign fetch_read      = redirect ? redirect_read : sequential_read;
  assign fetch_address   = redirect ? target : next_pc;

  // A squashed fetch may have stepped the loop count, and it is then given back. At most one
  // fetch is ever younger than the redirecting word.
  assign flush            = redirect | !running_next;
  assign younger_in_instr = instr_valid & (lock_mode ? !broadcast_valid : hold_valid);
  assign squash_looped    = read_done ? read_looped : (younger_in_instr & instr_looped);

  // The loop closes from the fetch address and the loop registers alone. Both the sequential
  // and the redirected case are worked out ahead, so the late redirect only selects.
  assign count_is_one    = (loop_count == 16'd1);
  assign count_is_zero   = (loop_count == 16'd0);
  assign count_decrement = loop_count - 16'd1;
  assign count_increment = loop_count + 16'd1;

  assign sequential_back = (next_pc == loop_end) & !count_is_one;
  assign sequential_step = sequential_back & !count_is_zero;
  assign sequential_next = sequential_back ? loop_start : next_pc + 8'd1;

  assign redirect_back   = !redirect_loop & (target == loop_end)
                         & !(squash_looped ? count_is_zero : count_is_one);
  assign redirect_step   = redirect_back & (squash_looped | !count_is_zero);
  assign redirect_next   = redirect_back ? loop_start : target + 8'd1;

  always_comb begin
    if (redirect_read & redirect_step) begin
      redirect_count = squash_looped ? loop_count : count_decrement;
    end else begin
      redirect_count = squash_looped ? count_increment : loop_count;
    end
  end

  always_comb begin
    if (redirect) begin
      loop_step  = redirect_step;
      read_next  = redirect_next;
      count_next = redirect_count;
    end else begin
      loop_step  = sequential_step;
      read_next  = sequential_next;
      count_next = (sequential_read & sequential_step) ? count_decrement : loop_count;
    end
  end

  // Advance the fetch address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pc     <= 8'd0;
      read_done   <= 1'b0;
      read_pc     <= 8'd0;
      read_looped <= 1'b0;
    end else begin
      read_done <= fetch_read;
      if (start) begin
        next_pc <= start_pc;
      end else if (fetch_read) begin
        next_pc <= read_next;
      end else begin
        next_pc <= fetch_address;
      end
      if (fetch_read) begin
        read_pc     <= fetch_address;
        read_looped <= loop_step;
      end
    end
  end

  // Load and step the loop registers, disarmed by a start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_start <= 8'd0;
      loop_end   <= 8'd0;
      loop_count <= 16'd1;
    end else begin
      if (issue_loop) begin
        loop_start <= decode_pc + 8'd1;
        loop_end   <= decode_instr[7:0];
      end
      if (start) begin
        loop_count <= 16'd1;
      end else if (issue_loop) begin
        loop_count <= issue_count;
      end else begin
        loop_count <= count_next;
      end
    end
  end

  // Track the word waiting in the instruction register
  assign instr_valid_next = !flush
                          & (read_done | (instr_valid & (lock_mode ? !broadcast_valid : hold_valid)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      instr_valid     <= 1'b0;
      broadcast_valid <= 1'b0;
      resolve_pending <= 1'b0;
      halt_seen       <= 1'b0;
      bank_wait       <= 1'b0;
      wait_bank       <= 2'd0;
    end else begin
      running         <= running_next;
      instr_valid     <= instr_valid_next;
      broadcast_valid <= leader & instr_valid_next & !block;
      resolve_pending <= pending_next;
      halt_seen       <= halt_seen_next;
      bank_wait       <= leader & !start & !halt_request
                       & ((bank_wait & !line_ready[wait_bank]) | (issue_waitrdy & !bank_ready));
      if (issue_waitrdy) wait_bank <= decode_instr[1:0];
    end
  end

  // The hold register keeps a stalled decode word, and in lockstep it is the boundary register
  // of the broadcast.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_instr <= 32'd0;
      hold_valid <= 1'b0;
      hold_pc    <= 8'd0;
    end else begin
      if (lock_mode) begin
        hold_instr <= lock_instr;
        hold_valid <= lock_instr_valid;
        if (broadcast_valid) hold_pc <= instr_pc;
      end else begin
        hold_instr <= decode_instr;
        hold_valid <= decode_stall & running_next;
        hold_pc    <= decode_pc;
      end
    end
  end

  // Check the leader's fetch hold after a branch, loop or WAITRDY
  // Its own decode settles the word three cycles after the broadcast, and only a WAITRDY on a
  // bank that is not ready holds the fetch longer.
  always @(posedge clk) begin
    if (rst_n && resolve_pending && $past(resolve_pending) && $past(resolve_pending, 2)
        && $past(resolve_pending, 3)) begin
      assert (bank_wait);
    end
  end

endmodule
