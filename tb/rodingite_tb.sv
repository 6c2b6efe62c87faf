// Rodingite-IPU top-level testbench

`timescale 1ns/1ps

module rodingite_tb;

  localparam int COMMAND_DEPTH = 65536;
  localparam int SAMPLE_DEPTH = 65536;
  localparam int READ_DEPTH = 8192;
  localparam int MARKER = 'h100;
  localparam int SOFT_MARKER = 'h101;

  localparam int OP_HOST = 'h00;
  localparam int OP_IDLE = 'h01;
  localparam int OP_WAIT_CORE = 'h02;
  localparam int OP_WAIT_READS = 'h03;
  localparam int OP_WAIT_SAMPLES = 'h04;
  localparam int OP_WAIT_IRQ = 'h05;
  localparam int OP_OUT_READY = 'h06;
  localparam int OP_RESET = 'h07;
  localparam int OP_WAIT_STARTS = 'h08;
  localparam int OP_SKIP = 'h09;
  localparam int OP_FIGURE_START = 'h0A;
  localparam int OP_FIGURE_END = 'h0B;
  localparam int OP_TEXT = 'h0C;
  localparam int OP_WAIT_QUIET = 'h0D;
  localparam int OP_WATCHDOG = 'h0E;
  localparam int OP_LINE_GAP = 'h0F;
  localparam int OP_EXPECT_IRQ = 'h10;
  localparam int OP_LEDS = 'h11;
  localparam int OP_EXPECT_LEDS = 'h12;
  localparam int OP_LINE_PERIOD = 'h13;
  localparam int OP_IMAGE_BAR = 'h14;
  localparam int OP_TEST_MODE = 'h15;
  localparam int OP_SCAN_FLUSH = 'h16;
  localparam int OP_FIGURE_LIMIT = 'h17;
  localparam int OP_RATE_WINDOW = 'h18;
  localparam int OP_RATE_CHECK = 'h19;
  localparam int OP_READY_BOUND = 'h1A;
  localparam int OP_DEADLINE = 'h1B;
  localparam int OP_READ_BOUND = 'h1C;
  localparam int OP_LINE_LATEST = 'h1D;
  localparam int OP_HOST_PHASE = 'h1E;
  localparam int OP_END = 'hFF;

  // pins
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic [15:0] host_data = 16'h0000;
  logic host_valid = 1'b0;
  wire host_ready;
  wire [7:0] out_data;
  wire out_valid;
  wire out_clk;
  logic out_ready = 1'b1;
  wire sensor_clk;
  wire sensor_start;
  wire sensor_led_r;
  wire sensor_led_g;
  wire sensor_led_b;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire irq;
  wire ana_vin_r;
  wire ana_vin_g;
  wire ana_vin_b;
  wire ana_vref_p;
  wire ana_vref_n;
  wire ana_bias;
  wire AVDD;
  wire AVSS;

  rodingite dut (
    .core_clk(core_clk),
    .host_clk(host_clk),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_clk(out_clk),
    .out_ready(out_ready),
    .sensor_clk(sensor_clk),
    .sensor_start(sensor_start),
    .sensor_led_r(sensor_led_r),
    .sensor_led_g(sensor_led_g),
    .sensor_led_b(sensor_led_b),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .irq(irq),
    .ana_vin_r(ana_vin_r),
    .ana_vin_g(ana_vin_g),
    .ana_vin_b(ana_vin_b),
    .ana_vref_p(ana_vref_p),
    .ana_vref_n(ana_vref_n),
    .ana_bias(ana_bias),
    .AVDD(AVDD),
    .AVSS(AVSS)
  );

  // case files
  logic [31:0] commands [0:COMMAND_DEPTH-1];
  logic [31:0] expected [0:SAMPLE_DEPTH-1];
  logic [31:0] records [0:READ_DEPTH-1];
  int sample_count;
  int read_count;
  int marker_position [0:4095];
  bit marker_soft [0:4095];
  int marker_count;
  string test_name;
  string case_dir;
  real core_period = 8.333;

  // bench state
  bit probing = 1'b0;
  logic [31:0] probe_data;
  longint cycle = 0;
  int errors = 0;
  bit checks_on = 1'b0;
  longint watchdog_limit = 200000;
  logic [15:0] host_queue [$];
  int host_words = 0;

  string last_error = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] ERROR %s", $time, message);
    last_error = $sformatf("[%0t] ERROR %s", $time, message);
  endtask

  // Repeat the last error past the first 20, because it names what ended the run.
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      if (errors > 20)
        $display("last %s", last_error);
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #10.0;
      host_clk = ~host_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog after %0d core cycles, at sample %0d of %0d and readback %0d of %0d",
                     cycle, sample_pointer, sample_count, read_pointer, read_count));
      finish_run();
    end
  end

  // Follow the packets that the port takes, as its parser does, and time each read command
  // from its address word.
  int packet_left_host = 0;
  bit read_address_next = 1'b0;
  longint read_taken [$];

  task automatic follow_host_word(input logic [15:0] word);
    if (packet_left_host == 0) begin
      read_address_next = word == 16'h2000;
      if (word == 16'h1000)
        packet_left_host = 3;
      else if (word == 16'h2000)
        packet_left_host = 1;
      else if (word[15:7] == 9'h060)
        packet_left_host = word[5:0] + 2;
    end
    else begin
      packet_left_host--;
      if (read_address_next)
        read_taken.push_back(cycle);
      read_address_next = 1'b0;
    end
  endtask

  always @(negedge rst_n) begin
    packet_left_host = 0;
    read_address_next = 1'b0;
    read_taken.delete();
  end

  // host driver: words change after the rising edge that took the previous one
  longint host_edges = 0;
  always @(posedge host_clk) begin
    host_edges <= host_edges + 1;
    if (host_valid && host_ready) begin
      follow_host_word(host_data);
      void'(host_queue.pop_front());
      host_words <= host_words + 1;
    end
    if (host_queue.size() > 0) begin
      host_data <= host_queue[0];
      host_valid <= 1'b1;
    end
    else begin
      host_valid <= 1'b0;
    end
  end

  // rst_n: no transfer while the chip is held
  int reset_host_edges = 0;
  always @(posedge host_clk) begin
    if (!rst_n)
      reset_host_edges <= reset_host_edges + 1;
    else
      reset_host_edges <= 0;
    if (checks_on && reset_host_edges >= 2 && !rst_n && host_ready)
      fail("host_ready high while rst_n is low");
  end

  // host_ready low time, counted from the first rise after rst_n
  int ready_bound = 0;
  int ready_low_cycles = 0;
  int ready_longest = 0;
  bit ready_seen_high = 1'b0;
  always @(posedge core_clk) begin
    if (!rst_n) begin
      ready_seen_high <= 1'b0;
      ready_low_cycles <= 0;
    end
    else if (host_ready === 1'b1) begin
      ready_seen_high <= 1'b1;
      ready_low_cycles <= 0;
    end
    else if (ready_bound > 0 && ready_seen_high && checks_on) begin
      ready_low_cycles <= ready_low_cycles + 1;
      if (ready_low_cycles + 1 > ready_longest)
        ready_longest <= ready_low_cycles + 1;
      if (ready_low_cycles == ready_bound)
        fail($sformatf("host_ready low for more than %0d core cycles", ready_bound));
    end
  end

  task automatic set_ready_bound(input int cycles);
    if (ready_bound > 0)
      $display("[%0t] host_ready was low for at most %0d core cycles, bound %0d", $time,
               ready_longest, ready_bound);
    ready_bound = cycles;
    ready_longest = 0;
    ready_low_cycles = 0;
  endtask

  // A wait that misses its deadline ends the run, because nothing after it can be judged.
  longint deadline_cycle = -1;
  longint deadline_start = 0;
  always @(posedge core_clk) begin
    if (deadline_cycle >= 0 && cycle > deadline_cycle) begin
      fail($sformatf("deadline of %0d core cycles missed, at sample %0d of %0d and readback %0d of %0d",
                     deadline_cycle - deadline_start, sample_pointer, sample_count, read_pointer,
                     read_count));
      finish_run();
    end
  end

  task automatic meet_deadline();
    if (deadline_cycle >= 0)
      $display("[%0t] wait ended %0d core cycles after its deadline was set, %0d allowed", $time,
               cycle - deadline_start, deadline_cycle - deadline_start);
    deadline_cycle = -1;
  endtask

  task automatic reset_pulse(input int cycles);
    fork
      begin
        #1.7;
        rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        #2.9;
        rst_n = 1'b1;
      end
    join_none
  endtask

  // output monitor
  typedef enum int {IDLE, IMAGE, RECORD} parse_state_t;
  parse_state_t parse_state = IDLE;
  int packet_left = 0;
  logic [7:0] record_bytes [0:5];
  int sample_pointer = 0;
  int samples_since_marker = 0;
  int read_pointer = 0;
  int image_packets = 0;
  int bytes_seen = 0;
  longint last_byte_cycle = 0;
  bit ready_low = 1'b0;
  int bytes_after_fall = 0;
  int most_after_fall = 0;
  int ready_falls = 0;
  int figure_limit = 0;
  bit filling = 1'b0;
  int fill_samples = 0;
  bit images_barred = 1'b0;

  // Throughput windows, timed from the first packet header at or after each end. Window 0
  // gives the FIGURE of the run, and window 1 is checked and cleared by its own command.
  int window_first [0:1] = '{-1, -1};
  int window_last [0:1] = '{-1, -1};
  longint window_start_cycle [0:1] = '{-1, -1};
  longint window_end_cycle [0:1] = '{-1, -1};
  int window_start_pointer [0:1] = '{0, 0};
  int window_end_pointer [0:1] = '{0, 0};

  function automatic void time_windows();
    for (int w = 0; w < 2; w++) begin
      if (window_first[w] >= 0 && window_start_cycle[w] < 0 &&
          sample_pointer >= window_first[w]) begin
        window_start_cycle[w] = cycle;
        window_start_pointer[w] = sample_pointer;
      end
      if (window_last[w] >= 0 && window_end_cycle[w] < 0 && sample_pointer >= window_last[w]) begin
        window_end_cycle[w] = cycle;
        window_end_pointer[w] = sample_pointer;
      end
    end
  endfunction

  function automatic real window_rate(input int w);
    if (window_start_cycle[w] < 0 || window_end_cycle[w] < 0 ||
        window_end_pointer[w] <= window_start_pointer[w])
      return -1.0;
    return real'(window_end_cycle[w] - window_start_cycle[w]) /
           real'(window_end_pointer[w] - window_start_pointer[w]);
  endfunction

  task automatic check_rate(input int limit);
    real per_sample;
    per_sample = window_rate(1);
    if (per_sample < 0.0)
      fail($sformatf("the window of samples %0d to %0d was not seen", window_first[1],
                     window_last[1]));
    else if (per_sample > real'(limit) / 100.0)
      fail($sformatf("samples %0d to %0d at %0.3f cycles per sample, at most %0.2f allowed",
                     window_first[1], window_last[1], per_sample, real'(limit) / 100.0));
    else
      $display("[%0t] samples %0d to %0d at %0.3f cycles per sample", $time, window_first[1],
               window_last[1], per_sample);
    window_first[1] = -1;
    window_last[1] = -1;
  endtask

  function automatic void pass_markers();
    while (sample_pointer < sample_count && expected[sample_pointer + 1] >= MARKER) begin
      sample_pointer++;
      samples_since_marker = 0;
    end
  endfunction

  task automatic check_sample(input logic [7:0] value);
    if (sample_pointer >= sample_count) begin
      fail($sformatf("unexpected sample 0x%02x after the last expected one", value));
      return;
    end
    if (expected[sample_pointer + 1][7:0] !== value)
      fail($sformatf("sample %0d is 0x%02x, expected 0x%02x (%0d of the packet's samples left, %0d cycles after the previous byte)",
                     sample_pointer, value, expected[sample_pointer + 1][7:0], packet_left,
                     cycle - last_byte_cycle));
    sample_pointer++;
    samples_since_marker++;
    pass_markers();
  endtask

  // A record is timed from its read command, or from the end of the record before it when
  // that is later, because the configuration unit sends one record at a time.
  int read_bound = 0;
  longint read_longest = 0;
  longint last_record_cycle = 0;

  task automatic time_record();
    longint start;
    if (read_taken.size() == 0) begin
      fail("a readback record without a read command");
      return;
    end
    start = read_taken.pop_front();
    if (last_record_cycle > start)
      start = last_record_cycle;
    if (read_bound > 0) begin
      if (cycle - start > read_longest)
        read_longest = cycle - start;
      if (cycle - start > read_bound)
        fail($sformatf("readback record ended %0d core cycles after its read, at most %0d allowed",
                       cycle - start, read_bound));
    end
    last_record_cycle = cycle;
  endtask

  task automatic set_read_bound(input int cycles);
    if (read_bound > 0)
      $display("[%0t] readback records took at most %0d core cycles, bound %0d", $time,
               read_longest, read_bound);
    read_bound = cycles;
    read_longest = 0;
  endtask

  task automatic check_record();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] want;
    logic [31:0] mask;
    int base;
    address = {record_bytes[1], record_bytes[0]};
    data = {record_bytes[5], record_bytes[4], record_bytes[3], record_bytes[2]};
    time_record();
    if (probing) begin
      probe_data = data;
      probing = 1'b0;
      return;
    end
    if (read_pointer >= read_count) begin
      fail($sformatf("unexpected readback record 0x%04x = 0x%08x", address, data));
      return;
    end
    base = 1 + 4 * read_pointer;
    want = records[base + 1];
    mask = records[base + 2];
    if (address !== records[base][15:0])
      fail($sformatf("readback %0d has address 0x%04x, expected 0x%04x", read_pointer, address,
                     records[base][15:0]));
    else if (records[base + 3][0] && (data & mask) == 0)
      fail($sformatf("readback %0d of 0x%04x is 0x%08x, expected nonzero under 0x%08x",
                     read_pointer, address, data, mask));
    else if (!records[base + 3][0] && (data & mask) !== want)
      fail($sformatf("readback %0d of 0x%04x is 0x%08x, expected 0x%08x under 0x%08x",
                     read_pointer, address, data, want, mask));
    else
      $display("[%0t] readback 0x%04x = 0x%08x", $time, address, data);
    read_pointer++;
  endtask

  always @(posedge out_clk) begin
    if (checks_on && rst_n && out_valid === 1'b1) begin
      bytes_seen++;
      if (ready_low) begin
        bytes_after_fall++;
        if (bytes_after_fall > most_after_fall)
          most_after_fall = bytes_after_fall;
        if (bytes_after_fall == 5)
          fail("more than four bytes sent after out_ready fell");
      end
      case (parse_state)
        IDLE: begin
          if (out_data <= 8'h0F && images_barred) begin
            fail($sformatf("image packet header 0x%02x while no sample can be waiting", out_data));
            parse_state = IMAGE;
            packet_left = out_data + 1;
          end
          else if (out_data <= 8'h0F) begin
            parse_state = IMAGE;
            packet_left = out_data + 1;
            image_packets++;
            time_windows();
          end
          else if (out_data == 8'h80) begin
            parse_state = RECORD;
            packet_left = 6;
          end
          else begin
            fail($sformatf("unknown packet header 0x%02x", out_data));
          end
        end
        IMAGE: begin
          if (filling) begin
            if (out_data !== 8'h00)
              fail($sformatf("byte 0x%02x where a packet cut by a soft reset owes %0d fill samples",
                             out_data, packet_left));
            fill_samples++;
          end
          else begin
            check_sample(out_data);
          end
          packet_left--;
          if (packet_left == 0) begin
            parse_state = IDLE;
            if (filling)
              $display("[%0t] packet cut by a soft reset ended after %0d fill samples", $time,
                       fill_samples);
            filling = 1'b0;
          end
        end
        RECORD: begin
          record_bytes[6 - packet_left] = out_data;
          packet_left--;
          if (packet_left == 0) begin
            check_record();
            parse_state = IDLE;
          end
        end
        default: parse_state = IDLE;
      endcase
      last_byte_cycle = cycle;
    end
    else if (checks_on && rst_n && out_valid !== 1'b0) begin
      fail("out_valid is unknown");
    end
  end

  // a reset may cut the packet on the wire
  always @(negedge rst_n) begin
    if (parse_state != IDLE && checks_on)
      $display("[%0t] packet cut by rst_n", $time);
    parse_state = IDLE;
    filling = 1'b0;
  end

  // outputs change only with their falling forwarded clock
  realtime out_fall_time = -1.0;
  realtime sensor_fall_time = -1.0;
  realtime reset_time = -1.0e9;
  always @(negedge out_clk) out_fall_time = $realtime;
  always @(negedge sensor_clk) sensor_fall_time = $realtime;
  always @(rst_n) reset_time = $realtime;

  // In test mode the output pads carry the scan chains, so their timing is not judged.
  function automatic bit near_reset();
    return !rst_n || test_mode || ($realtime - reset_time) < 4.0 * core_period;
  endfunction

  always @(out_data or out_valid) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (checks_on && !near_reset() && out_fall_time != changed)
      fail("out_data or out_valid changed away from a falling out_clk");
  end

  always @(sensor_start or sensor_led_r or sensor_led_g or sensor_led_b) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (checks_on && !near_reset() && sensor_fall_time != changed)
      fail("sensor_start or an LED changed away from a falling sensor_clk");
  end

  // forwarded clock pulses keep their nominal width
  realtime out_edge_time = -1.0;
  realtime sensor_edge_time = -1.0;
  bit out_pulse_exempt = 1'b1;
  bit sensor_pulse_exempt = 1'b1;
  realtime out_shortest = 1.0e9;
  realtime sensor_shortest = 1.0e9;

  always @(negedge rst_n) begin
    out_pulse_exempt = 1'b1;
    sensor_pulse_exempt = 1'b1;
  end

  always @(out_clk) begin
    realtime width;
    width = $realtime - out_edge_time;
    if (checks_on && !out_pulse_exempt && rst_n) begin
      if (width < out_shortest)
        out_shortest = width;
      if (width < core_period - 0.01)
        fail($sformatf("out_clk pulse of %0.3f ns", width));
    end
    out_edge_time = $realtime;
    out_pulse_exempt = !rst_n || !checks_on || test_mode;
  end

  always @(sensor_clk) begin
    realtime width;
    width = $realtime - sensor_edge_time;
    if (checks_on && !sensor_pulse_exempt && rst_n) begin
      if (width < sensor_shortest)
        sensor_shortest = width;
      if (width < 6.0 * core_period - 0.01)
        fail($sformatf("sensor_clk pulse of %0.3f ns", width));
    end
    sensor_edge_time = $realtime;
    sensor_pulse_exempt = !rst_n || !checks_on || test_mode;
  end

  // sensor line starts
  int line_starts = 0;
  longint last_start_cycle = -1;
  longint longest_gap = 0;
  int gap_wanted = 0;
  bit gap_armed = 1'b0;
  int period_wanted = 0;
  longint shortest_gap = 0;
  int paced_gaps = 0;
  int line_latest = 0;
  longint line_widest = 0;
  always @(posedge sensor_start) begin
    if (checks_on) begin
      line_starts++;
      if (line_latest > 0 && last_start_cycle >= 0) begin
        if (cycle - last_start_cycle > line_widest)
          line_widest = cycle - last_start_cycle;
        if (cycle - last_start_cycle > line_latest)
          fail($sformatf("line start %0d core cycles after the previous one, at most %0d allowed",
                         cycle - last_start_cycle, line_latest));
      end
      if (gap_armed && last_start_cycle >= 0 && cycle - last_start_cycle > longest_gap)
        longest_gap = cycle - last_start_cycle;
      if (period_wanted > 0 && last_start_cycle >= 0) begin
        if (paced_gaps == 0 || cycle - last_start_cycle < shortest_gap)
          shortest_gap = cycle - last_start_cycle;
        paced_gaps++;
        if (cycle - last_start_cycle < period_wanted)
          fail($sformatf("line start %0d core cycles after the previous one, LINE_PERIOD gives %0d",
                         cycle - last_start_cycle, period_wanted));
      end
      last_start_cycle = cycle;
    end
  end

  // LEDs that light during lines
  int led_rises [0:2];
  int led_wanted = -1;
  always @(posedge sensor_led_r) if (checks_on) led_rises[0]++;
  always @(posedge sensor_led_g) if (checks_on) led_rises[1]++;
  always @(posedge sensor_led_b) if (checks_on) led_rises[2]++;

  // command interpreter
  task automatic host_drain();
    while (host_queue.size() > 0)
      @(posedge host_clk);
  endtask

  task automatic wait_cycles(input longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int cycles);
    longint mark;
    mark = cycle;
    while (cycle - mark < cycles) begin
      @(posedge core_clk);
      if (last_byte_cycle > mark)
        mark = last_byte_cycle;
    end
  endtask

  // A soft reset lets the packet on the wire finish, with the samples it still owes sent as
  // zeros. Skip to its marker only while out_ready holds the stream, so that every byte after
  // the skip was chosen after the reset.
  task automatic skip_to_marker(input int marker, input bit strict, input bit cut_allowed,
                                input bit straddled);
    int target;
    if (marker < 1 || marker > marker_count) begin
      fail($sformatf("skip to marker %0d of %0d", marker, marker_count));
      return;
    end
    if (straddled && !(marker_soft[marker - 1] && parse_state == IMAGE))
      fail("no image packet was under way at the soft reset");
    if (marker_soft[marker - 1] && parse_state == IMAGE) begin
      $display("[%0t] packet under way at the soft reset, %0d fill samples owed", $time,
               packet_left);
      filling = 1'b1;
      fill_samples = 0;
    end
    else if (marker_soft[marker - 1] && parse_state == RECORD) begin
      $display("[%0t] readback record under way at the soft reset", $time);
    end
    else if (parse_state != IDLE && cut_allowed) begin
      $display("[%0t] packet cut by rst_n, %0d bytes missing", $time, packet_left);
      parse_state = IDLE;
    end
    else if (parse_state != IDLE) begin
      fail($sformatf("a packet was left unfinished across a reset, %0d bytes missing",
                     packet_left));
      parse_state = IDLE;
    end
    target = marker_position[marker - 1];
    if (strict && samples_since_marker != 0)
      fail($sformatf("stream ended %0d samples into a line", samples_since_marker));
    if (sample_pointer <= target) begin
      $display("[%0t] stream cut at sample %0d, resuming at %0d", $time, sample_pointer,
               target + 1);
      sample_pointer = target + 1;
      samples_since_marker = 0;
      pass_markers();
    end
  endtask

  // Leave test mode under rst_n, because shifting leaves every register at random.
  task automatic set_test_mode(input bit level);
    if (level) begin
      $display("[%0t] test mode", $time);
      test_mode = 1'b1;
    end
    else begin
      rst_n = 1'b0;
      wait_cycles(4);
      test_mode = 1'b0;
      scan_en = 1'b0;
      wait_cycles(16);
      rst_n = 1'b1;
      $display("[%0t] functional mode after rst_n", $time);
    end
  endtask

  // Shift zeros from host_data into every chain for longer than the longest one
  task automatic scan_flush(input int cycles);
    host_data = 16'h0000;
    scan_en = 1'b1;
    wait_cycles(cycles);
    if (out_data !== 8'h00 || out_valid !== 1'b0)
      fail($sformatf("out_data 0x%02x and out_valid %b after %0d cycles of shifting zeros",
                     out_data, out_valid, cycles));
    else
      $display("[%0t] chains flushed, out_data 0x00", $time);
    scan_en = 1'b0;
  endtask

  task automatic print_text(inout int index);
    string text;
    int words;
    words = commands[index + 1][23:0];
    text = "";
    for (int k = 0; k < words; k++) begin
      logic [23:0] chunk;
      chunk = commands[index + 2 + k][23:0];
      text = $sformatf("%s%c%c%c", text, chunk[23:16], chunk[15:8], chunk[7:0]);
    end
    $display("[%0t] %s: %s", $time, test_name, text);
    index += words;
  endtask

  task automatic run_commands();
    int index;
    int op;
    int argument;
    longint deadline;
    index = 0;
    while (1) begin
      op = commands[index + 1][31:24];
      argument = commands[index + 1][23:0];
      if (op != OP_HOST && op != OP_TEXT)
        host_drain();
      case (op)
        OP_HOST: begin
          host_queue.push_back(argument[15:0]);
          while (host_queue.size() > 8)
            @(posedge host_clk);
        end
        OP_IDLE: repeat (argument) @(posedge host_clk);
        OP_WAIT_CORE: wait_cycles(argument);
        OP_WAIT_READS: begin
          while (read_pointer < argument) @(posedge core_clk);
          meet_deadline();
        end
        OP_WAIT_SAMPLES: begin
          while (sample_pointer < argument) @(posedge core_clk);
          meet_deadline();
        end
        OP_WAIT_IRQ: while (irq !== argument[0]) @(posedge core_clk);
        OP_EXPECT_IRQ: begin
          wait_cycles(8);
          if (irq !== argument[0])
            fail($sformatf("irq is %b, expected %0d", irq, argument[0]));
        end
        OP_OUT_READY: begin
          if (out_ready && !argument[0])
            ready_falls++;
          out_ready = argument[0];
          ready_low = !argument[0];
          bytes_after_fall = 0;
        end
        OP_RESET: begin
          $display("[%0t] rst_n pulse of %0d core cycles", $time, argument);
          reset_pulse(argument);
          #4.0;
        end
        OP_WAIT_STARTS: while (line_starts < argument) @(posedge core_clk);
        OP_SKIP: skip_to_marker(argument[20:0], argument[23], argument[22], argument[21]);
        OP_FIGURE_START: window_first[0] = argument;
        OP_FIGURE_END: window_last[0] = argument;
        OP_FIGURE_LIMIT: figure_limit = argument;
        OP_RATE_WINDOW: begin
          window_first[1] = argument[15:0];
          window_last[1] = argument[15:0] + argument[23:16];
          window_start_cycle[1] = -1;
          window_end_cycle[1] = -1;
        end
        OP_RATE_CHECK: check_rate(argument);
        OP_TEXT: print_text(index);
        OP_WAIT_QUIET: wait_quiet(argument);
        OP_WATCHDOG: watchdog_limit = 1000 * longint'(argument);
        OP_LINE_GAP: begin
          gap_wanted = argument;
          gap_armed = 1'b1;
        end
        OP_EXPECT_LEDS: begin
          if ({sensor_led_b, sensor_led_g, sensor_led_r} !== argument[2:0])
            fail($sformatf("LEDs are %b (B G R), expected %b",
                           {sensor_led_b, sensor_led_g, sensor_led_r}, argument[2:0]));
        end
        OP_LINE_PERIOD: begin
          period_wanted = argument;
          paced_gaps = 0;
        end
        OP_IMAGE_BAR: images_barred = argument[0];
        OP_TEST_MODE: set_test_mode(argument[0]);
        OP_SCAN_FLUSH: scan_flush(argument);
        OP_LEDS: begin
          led_wanted = argument;
          for (int k = 0; k < 3; k++)
            led_rises[k] = 0;
        end
        OP_READY_BOUND: set_ready_bound(argument);
        OP_READ_BOUND: set_read_bound(argument);
        OP_LINE_LATEST: begin
          if (line_latest > 0)
            $display("[%0t] line starts at most %0d core cycles apart, bound %0d", $time,
                     line_widest, line_latest);
          line_latest = argument;
          line_widest = 0;
        end
        OP_DEADLINE: begin
          deadline_start = cycle;
          deadline_cycle = cycle + argument;
        end
        OP_HOST_PHASE: begin
          @(posedge host_clk);
          while (host_edges % argument[15:8] != argument[7:0])
            @(posedge host_clk);
        end
        OP_END: return;
        default: fail($sformatf("bad command 0x%08x at %0d", commands[index + 1], index));
      endcase
      index++;
    end
  endtask

  task automatic load_case(input int elements);
    string prefix;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = $sformatf("tests/cases/pe%0d", elements);
    prefix = {case_dir, "/", test_name};
    for (int k = 0; k < SAMPLE_DEPTH; k++)
      expected[k] = 32'hFFFF_FFFF;
    commands[0] = 32'hFFFF_FFFF;
    records[0] = 32'hFFFF_FFFF;
    $readmemh({prefix, ".cmd.hex"}, commands);
    $readmemh({prefix, ".samples.hex"}, expected);
    $readmemh({prefix, ".reads.hex"}, records);
    if (commands[0] === 32'hFFFF_FFFF || expected[0] === 32'hFFFF_FFFF ||
        records[0] === 32'hFFFF_FFFF) begin
      $display("case files %s.* not found", prefix);
      $display("BENCH FAIL");
      $finish;
      forever @(posedge core_clk);
    end
    sample_count = expected[0];
    read_count = records[0];
    marker_count = 0;
    for (int k = 0; k < sample_count; k++)
      if (expected[k + 1] >= MARKER) begin
        marker_position[marker_count] = k;
        marker_soft[marker_count] = expected[k + 1] == SOFT_MARKER;
        marker_count++;
      end
    $display("%s: %0d commands, %0d samples, %0d readback records, core_clk %0.3f ns",
             test_name, commands[0], sample_count, read_count, core_period);
  endtask

  // main sequence
  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    rst_n = 1'b0;
    #(20.0 * core_period + 1.3);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checks_on = 1'b1;

    // The expected outputs depend on the element count, so read ID first.
    probing = 1'b1;
    host_queue.push_back(16'h2000);
    host_queue.push_back(16'h0000);
    while (probing)
      @(posedge core_clk);
    $display("[%0t] ID 0x%08x", $time, probe_data);
    load_case(probe_data[3:0]);
    pass_markers();

    run_commands();

    host_drain();
    $display("[%0t] waiting for the last outputs", $time);
    while (sample_pointer < sample_count || read_pointer < read_count)
      @(posedge core_clk);
    wait_quiet(3000);
    if (parse_state != IDLE)
      fail("a packet was left unfinished");
    if (gap_armed) begin
      $display("longest interval between line starts %0d core cycles", longest_gap);
      if (longest_gap < gap_wanted)
        fail($sformatf("no line start was delayed to %0d cycles", gap_wanted));
    end
    if (period_wanted > 0) begin
      $display("%0d line starts paced, shortest interval %0d core cycles", paced_gaps,
               shortest_gap);
      if (paced_gaps == 0 || shortest_gap > period_wanted + 36)
        fail($sformatf("no line start came within 36 cycles of LINE_PERIOD (%0d cycles)",
                       period_wanted));
    end
    if (led_wanted >= 0) begin
      $display("LED turn-ons R %0d, G %0d, B %0d", led_rises[0], led_rises[1], led_rises[2]);
      for (int k = 0; k < 3; k++)
        if (led_wanted[k] ? led_rises[k] == 0 : led_rises[k] != 0)
          fail($sformatf("LED %0d turned on %0d times with enable %0d", k, led_rises[k],
                         led_wanted[k]));
    end
    if (ready_falls > 0)
      $display("%0d falls of out_ready, at most %0d bytes after one", ready_falls,
               most_after_fall);
    if (ready_bound > 0)
      set_ready_bound(0);
    if (read_bound > 0)
      set_read_bound(0);
    if (line_latest > 0)
      $display("line starts at most %0d core cycles apart, bound %0d", line_widest, line_latest);
    if (out_shortest < 1.0e8)
      $display("shortest out_clk pulse %0.3f ns, sensor_clk pulse %0.3f ns", out_shortest,
               sensor_shortest);
    $display("%0d host words, %0d output bytes, %0d image packets, %0d samples, %0d readbacks",
             host_words, bytes_seen, image_packets, sample_pointer, read_pointer);
    if (window_first[0] >= 0) begin
      real per_sample;
      per_sample = window_rate(0);
      if (per_sample < 0.0) begin
        fail("the figure window was not seen");
      end
      else begin
        $display("FIGURE cycles_per_sample %0.3f", per_sample);
        if (figure_limit > 0 && per_sample > real'(figure_limit) / 100.0)
          fail($sformatf("%0.3f cycles per sample, at most %0.2f allowed", per_sample,
                         real'(figure_limit) / 100.0));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
