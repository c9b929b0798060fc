`timescale 1ns/1ps

module full_rate_tb;

  localparam int SLICE_COUNT = 3;
  localparam int DEPTH = 65536;
  localparam int REGISTER_DEPTH = 1024;
  localparam int LAST_LINES = 3;
  localparam int LINE_END_IDLE = 8;
  localparam longint FULL_RATE = 1000;

  localparam logic [11:0] CTRL = 12'h010;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;

  localparam int COUNTER_PIXELS = 0;
  localparam int COUNTER_CYCLES = 1;
  localparam int COUNTER_WAITS = 2;
  localparam int COUNTERS = 7;

  localparam int META_WORDS = 0;
  localparam int META_PIXELS = 1;
  localparam int META_WIDTH = 2;
  localparam int META_HEIGHT = 3;
  localparam int META_CHUNK = 4;
  localparam int META_SLICE_HEIGHT = 5;
  localparam int META_BPP = 6;
  localparam int META_BPC = 7;
  localparam int META_REGISTERS = 8;
  localparam int META_PICTURES = 9;
  localparam int META_SLICES = 10;
  localparam int META_FLAGS = 11;

  // clocks and resets

  real  core_period = 8.0;
  real  pixel_period = 11.111;
  real  tck_period = 40.0;
  logic core_clk = 0;
  logic pixel_clk = 0;
  logic tck = 0;
  logic core_rst_n = 0;
  logic pixel_rst_n = 0;
  logic trst_n = 0;

  initial forever #(core_period / 2) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(pixel_period / 2) pixel_clk = ~pixel_clk;
  end

  initial begin
    #7;
    forever #(tck_period / 2) tck = ~tck;
  end

  // ports

  logic                      link_valid;
  logic                      link_ready;
  logic [63:0]               link_data;
  logic                      link_first;
  logic                      link_last;
  logic                      link_error;
  logic                      cfg_req;
  logic                      cfg_write;
  logic [11:0]               cfg_addr;
  logic [31:0]               cfg_wdata;
  logic                      cfg_ack;
  logic                      cfg_irq;
  logic [31:0]               cfg_rdata;
  logic [SLICE_COUNT-1:0]    pix_valid;
  logic [SLICE_COUNT-1:0]    pix_ready;
  logic [30*SLICE_COUNT-1:0] pix_data;
  logic [SLICE_COUNT-1:0]    pix_first;
  logic [SLICE_COUNT-1:0]    pix_line_end;
  logic [SLICE_COUNT-1:0]    pix_concealed;
  logic [15:0]               scan_out;
  logic                      tms;
  logic                      tdi;
  logic                      tdo;

  hawkfish_dsc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pixel_clk(pixel_clk),
    .pixel_rst_n(pixel_rst_n),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_data(link_data),
    .link_first(link_first),
    .link_last(link_last),
    .link_error(link_error),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_line_end(pix_line_end),
    .pix_concealed(pix_concealed),
    .test_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .scan_clk_0(1'b0),
    .scan_clk_1(1'b0),
    .scan_clk_2(1'b0),
    .scan_clk_3(1'b0),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  link_driver #(
    .DEPTH(DEPTH)
  ) u_link (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_first(link_first),
    .link_last(link_last),
    .link_error(link_error),
    .link_ready(link_ready)
  );

  register_driver u_registers (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq)
  );

  pixel_monitor #(
    .SLICE_COUNT(SLICE_COUNT),
    .DEPTH(DEPTH)
  ) u_pixels (
    .pixel_clk(pixel_clk),
    .pixel_rst_n(pixel_rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_line_end(pix_line_end),
    .pix_concealed(pix_concealed)
  );

  tap_driver u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // bench state

  string       case_name = "full_rate_one_line";
  string       case_folder;
  logic [31:0] meta [64];
  logic [43:0] registers [REGISTER_DEPTH];
  logic [31:0] model_counters [SLICE_COUNT][COUNTERS];
  int          register_count;
  int          width;
  int          height;
  int          errors = 0;
  int          printed = 0;
  realtime     watchdog_ns = 1_000_000;
  realtime     stall_limit_ns = 100_000;

  function automatic void report(input string message);
    errors++;
    if (printed < 40) $display("error: %0t: %s", $realtime, message);
    printed++;
  endfunction

  function automatic int total_errors();
    return errors + u_link.errors + u_registers.errors + u_pixels.errors + u_tap.errors;
  endfunction

  task automatic finish_run();
    #1;
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  initial begin
    do #10_000; while ($realtime < watchdog_ns);
    report($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // case

  function automatic bit file_exists(input string file);
    int handle = $fopen(file, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    logic [31:0] counter_buffer [SLICE_COUNT * COUNTERS];
    string files [5] = '{"meta.hex", "regs.hex", "link.hex", "counters.hex", "expect_0.hex"};

    case_folder = {"tests/cases/", case_name};
    foreach (files[i]) begin
      if (!file_exists({case_folder, "/", files[i]})) begin
        report($sformatf("%s/%s is missing", case_folder, files[i]));
        finish_run();
      end
    end
    for (int i = 0; i < 64; i++) meta[i] = 'x;
    $readmemh({case_folder, "/meta.hex"}, meta);
    if (meta[META_SLICES] !== SLICE_COUNT) report($sformatf("case %s is for %0d slices, the bench has %0d", case_name, meta[META_SLICES], SLICE_COUNT));
    if (meta[META_PICTURES] !== 1) report($sformatf("case %s has %0d pictures, the bench takes one", case_name, meta[META_PICTURES]));
    if (!meta[META_FLAGS][0]) report($sformatf("case %s does not forbid holding the link", case_name));
    width = int'(meta[META_WIDTH]);
    height = int'(meta[META_HEIGHT]);
    register_count = int'(meta[META_REGISTERS]);
    $readmemh({case_folder, "/regs.hex"}, registers);
    $readmemh({case_folder, "/counters.hex"}, counter_buffer);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < COUNTERS; k++) model_counters[s][k] = counter_buffer[COUNTERS * s + k];
    end
    u_link.load({case_folder, "/link.hex"}, int'(meta[META_WORDS]));
    for (int s = 0; s < SLICE_COUNT; s++) u_pixels.load_stripe($sformatf("%s/expect_%0d.hex", case_folder, s), s, int'(meta[META_PIXELS]));
    if (int'(meta[META_PIXELS]) != width * height) report($sformatf("case %s has %0d pixels a stripe, not W x H", case_name, meta[META_PIXELS]));
    $display("case %s: %0d link words, W %0d H %0d C %0d, slice height %0d, %0d bpp, %0d bpc",
             case_name, meta[META_WORDS], width, height, meta[META_CHUNK], meta[META_SLICE_HEIGHT], meta[META_BPP], meta[META_BPC]);
  endtask

  task automatic start_bench();
    fork
      begin
        repeat (8) @(posedge core_clk);
        #1 core_rst_n = 1;
        repeat (2) @(posedge core_clk);
        u_link.active = 1;
        u_registers.active = 1;
      end
      begin
        repeat (8) @(posedge pixel_clk);
        #1 pixel_rst_n = 1;
        repeat (2) @(posedge pixel_clk);
        u_pixels.active = 1;
      end
      begin
        repeat (2) @(posedge tck);
        @(negedge tck);
        #1 trst_n = 1;
      end
    join
    u_tap.active = 1;
    repeat (8) @(posedge core_clk);
  endtask

  // idle cycles on the pixel streams

  int      taken [SLICE_COUNT] = '{default: 0};
  int      idle_run [SLICE_COUNT] = '{default: 0};
  int      idle_inside_last [SLICE_COUNT] = '{default: 0};
  int      idle_inside_earlier [SLICE_COUNT] = '{default: 0};
  int      largest_gap_last [SLICE_COUNT] = '{default: -1};
  int      largest_gap_earlier [SLICE_COUNT] = '{default: -1};
  realtime idle_time [SLICE_COUNT];

  function automatic int first_last_line();
    return height > LAST_LINES ? height - LAST_LINES : 0;
  endfunction

  // the idle cycles before pixel taken[s], charged to the line or line end that they fall in
  function automatic void close_idle_run(input int s);
    int previous = taken[s] - 1;
    int line = previous / width;
    bit line_end = previous % width == width - 1;

    if (line_end) begin
      if (line + 1 >= first_last_line()) begin
        if (idle_run[s] > largest_gap_last[s]) largest_gap_last[s] = idle_run[s];
        if (idle_run[s] > LINE_END_IDLE)
          report($sformatf("stripe %0d: %0d idle cycles between lines %0d and %0d, at most %0d allowed", s, idle_run[s], line, line + 1, LINE_END_IDLE));
      end else if (idle_run[s] > largest_gap_earlier[s]) begin
        largest_gap_earlier[s] = idle_run[s];
      end
    end else if (idle_run[s] > 0) begin
      if (line >= first_last_line()) begin
        idle_inside_last[s] += idle_run[s];
        report($sformatf("stripe %0d: %0d idle cycles from %0.1f ns inside line %0d after pixel %0d, pix_ready high", s, idle_run[s], idle_time[s], line, previous % width));
      end else begin
        idle_inside_earlier[s] += idle_run[s];
      end
    end
  endfunction

  always @(posedge pixel_clk) begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (!u_pixels.active || pixel_rst_n !== 1'b1 || width == 0 || taken[s] >= width * height) continue;
      if (pix_valid[s] === 1'b1 && pix_ready[s] === 1'b1) begin
        if (taken[s] > 0) close_idle_run(s);
        taken[s]++;
        idle_run[s] = 0;
      end else if (pix_valid[s] === 1'b0 && pix_ready[s] === 1'b1 && taken[s] > 0) begin
        if (idle_run[s] == 0) idle_time[s] = $realtime;
        idle_run[s]++;
      end else if (pix_ready[s] !== 1'b1) begin
        report($sformatf("stripe %0d: pix_ready is not high", s));
      end
    end
  end

  task automatic check_last_lines();
    int idle_total = 0;
    int gap_largest = -1;
    string gap_text;

    for (int s = 0; s < SLICE_COUNT; s++) begin
      bit pass = taken[s] == width * height && idle_inside_last[s] == 0 && largest_gap_last[s] <= LINE_END_IDLE;
      gap_text = largest_gap_last[s] < 0 ? "no line end" : $sformatf("largest gap at a line end %0d", largest_gap_last[s]);
      $display("last lines: stripe %0d, lines %0d to %0d: %0d of %0d pixels taken, %0d idle cycles inside a line, %s: %s",
               s, first_last_line(), height - 1, taken[s], width * height, idle_inside_last[s], gap_text, pass ? "pass" : "fail");
      if (height > LAST_LINES)
        $display("earlier lines: stripe %0d, lines 0 to %0d: %0d idle cycles inside a line, %s",
                 s, first_last_line() - 1, idle_inside_earlier[s],
                 largest_gap_earlier[s] < 0 ? "no line end" : $sformatf("largest gap at a line end %0d", largest_gap_earlier[s]));
      if (taken[s] != width * height) report($sformatf("stripe %0d: %0d of %0d pixels taken", s, taken[s], width * height));
      idle_total += idle_inside_last[s];
      if (largest_gap_last[s] > gap_largest) gap_largest = largest_gap_last[s];
    end
    $display("FIGURE last_lines_idle_cycles %0d", idle_total);
    if (gap_largest >= 0) $display("FIGURE last_lines_gap_cycles %0d", gap_largest);
  endtask

  // counters

  function automatic logic [11:0] counter_address(input int s, input int k);
    return 12'h100 + 12'(32 * s) + 12'(4 * k);
  endfunction

  task automatic check_cleared();
    logic [31:0] value;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        u_registers.read(counter_address(s, k), value);
        if (value !== 32'h0) report($sformatf("slice %0d counter %0d reads %0d after CLEAR", s, k, value));
      end
    end
  endtask

  task automatic check_decode_rate();
    string names [COUNTERS] = '{"pixels", "decode cycles", "waits", "lines", "errors", "concealed lines", "overruns"};
    logic [31:0] values [SLICE_COUNT][COUNTERS];
    longint pixels_sum = 0;
    longint cycles_sum = 0;

    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < COUNTERS; k++) u_registers.read(counter_address(s, k), values[s][k]);
    end

    // decode cycles and waits have no model value
    for (int s = 0; s < SLICE_COUNT; s++) begin
      longint pixels = longint'(values[s][COUNTER_PIXELS]);
      longint cycles = longint'(values[s][COUNTER_CYCLES]) - longint'(values[s][COUNTER_WAITS]);
      longint rate = cycles > 0 ? 1000 * pixels / cycles : 0;
      bit pass = cycles > 0 && rate >= FULL_RATE;

      foreach (names[k]) begin
        if (k == COUNTER_CYCLES || k == COUNTER_WAITS) continue;
        if (values[s][k] !== model_counters[s][k]) begin
          report($sformatf("slice %0d %s counter is %0d, the model gives %0d", s, names[k], values[s][k], model_counters[s][k]));
          pass = 0;
        end
      end
      $display("decode rate: slice %0d: %0d pixels, %0d decode cycles, %0d output waits, %0d pixels per 1000 cycles: %s",
               s, values[s][COUNTER_PIXELS], values[s][COUNTER_CYCLES], values[s][COUNTER_WAITS], rate, pass ? "pass" : "fail");
      $display("FIGURE slice_%0d_pixels_per_kcycle %0d", s, rate);
      if (rate < FULL_RATE) report($sformatf("slice %0d decoded %0d pixels per 1000 decode cycles less waits, below %0d", s, rate, FULL_RATE));
      pixels_sum += pixels;
      cycles_sum += cycles;
    end
    if (cycles_sum > 0) $display("FIGURE decode_pixels_per_kcycle %0d", 1000 * pixels_sum / cycles_sum);
    else report("the decode cycle counters show no decoding");
  endtask

  // run

  task automatic wait_pixels();
    realtime last_progress = $realtime;
    int last_missing = u_pixels.missing();
    while (!u_pixels.done()) begin
      @(posedge core_clk);
      if (u_pixels.missing() != last_missing) begin
        last_missing = u_pixels.missing();
        last_progress = $realtime;
      end
      if ($realtime - last_progress > stall_limit_ns) begin
        report($sformatf("no pixel for %0.0f ns, %0d pixels still missing", stall_limit_ns, last_missing));
        finish_run();
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("case=%s", case_name));
    load_case();
    start_bench();
    for (int i = 0; i < register_count; i++) u_registers.write(registers[i][43:32], registers[i][31:0]);
    u_registers.write(CTRL, CTRL_ENABLE | CTRL_CLEAR);
    check_cleared();

    u_pixels.append_picture(0);
    u_link.send(0, u_link.word_count - 1);
    if (u_link.refused > 0) $display("link_ready held %0d offered words", u_link.refused);
    wait_pixels();
    repeat (20) @(posedge core_clk);

    check_last_lines();
    check_decode_rate();
    $display("FIGURE cycles %0d", u_link.cycle);
    finish_run();
  end

endmodule
