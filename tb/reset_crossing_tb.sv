`timescale 1ns/1ps

module reset_crossing_tb;

  import reset_crossing_records::*;

  localparam int SLICE_COUNT = 3;
  localparam int DEPTH = 65536;
  localparam int REGISTER_DEPTH = 1024;
  localparam int PICTURE = 0;
  localparam int FILL_CYCLES = 64;
  localparam int WINDOW_EDGES = 32;
  // the specification's bounds for each reset alone
  localparam int STOP_LIMIT = 4;
  localparam int WRITE_STOP_LIMIT = 3;
  localparam int RESTART_EDGES = 8;
  localparam realtime STOPPED_NS = 200.0;
  localparam realtime SETTLE_NS = 0.01;

  localparam int META_WORDS = 0;
  localparam int META_PIXELS = 1;
  localparam int META_REGISTERS = 8;
  localparam int META_SLICES = 10;

  // clocks and resets

  real  core_period = 8.0;
  real  pixel_period = 11.111;
  real  tck_period = 40.0;
  logic core_clk = 0;
  logic pixel_clk = 0;
  logic tck = 0;
  bit   core_clock_stopped = 0;
  bit   pixel_clock_stopped = 0;
  logic core_rst_n = 0;
  logic pixel_rst_n = 0;
  logic trst_n = 0;

  // a stopped clock finishes its high phase and stays low, and restarts on its own grid
  initial begin
    forever begin
      #(core_period / 2);
      if (core_clk || !core_clock_stopped) core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(pixel_period / 2);
      if (pixel_clk || !pixel_clock_stopped) pixel_clk = ~pixel_clk;
    end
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

  string       case_folder = "tests/cases/framing";
  string       test_name = "";
  logic [31:0] meta [64];
  logic [43:0] registers [REGISTER_DEPTH];
  int          register_count;
  int          first_word;
  int          last_word;
  int          width;
  int          errors = 0;
  int          printed = 0;
  int          passes = 0;
  realtime     watchdog_ns = 1_500_000;
  realtime     stall_limit_ns = 200_000;

  // port watch
  bit                     watching = 0;
  bit                     core_window = 0;
  realtime                pixel_edge = -1;
  realtime                pixel_reset_fall = -1;
  logic [SLICE_COUNT-1:0] seen_valid = '0;
  logic [32:0]            seen_pixel [SLICE_COUNT];
  int                     port_changes = 0;
  int                     off_edge_changes = 0;
  int                     held_changed = 0;
  int                     withdrawn = 0;

  // figures over the run
  int          stop_smallest = -1;
  int          stop_largest = -1;
  int          write_stop_smallest = -1;
  int          write_stop_largest = -1;
  int          stopped_offers = 0;

  function automatic void report(input string message);
    errors++;
    if (printed < 40) $display("error: %0t: %s", $realtime, message);
    printed++;
  endfunction

  function automatic int total_errors();
    return errors + u_link.errors + u_registers.errors + u_pixels.errors + u_tap.errors + reset_crossing_records::errors;
  endfunction

  task automatic finish_run();
    #1;
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %0d passes", total_errors(), passes);
    $finish;
  endtask

  initial begin
    do #10_000; while ($realtime < watchdog_ns);
    report($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // pixel ports

  function automatic logic [32:0] port_pixel(input int s);
    return {pix_concealed[s], pix_line_end[s], pix_first[s], pix_data[30*s +: 30]};
  endfunction

  always @(posedge pixel_clk) pixel_edge = $realtime;

  always @(negedge pixel_rst_n) pixel_reset_fall = $realtime;

  // a stripe's outputs move only with a rising pixel_clk edge, except as the pixel reset asserts
  // them asynchronously in their own domain
  always @(pix_valid or pix_data or pix_first or pix_line_end or pix_concealed) begin
    string moved;
    moved = "";
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (pix_valid[s] !== seen_valid[s] || port_pixel(s) !== seen_pixel[s]) begin
        moved = {moved, $sformatf(" %0d", s)};
        seen_valid[s] = pix_valid[s];
        seen_pixel[s] = port_pixel(s);
      end
    end
    if (watching && moved != "") begin
      port_changes++;
      if ($realtime != pixel_edge && pixel_rst_n === 1'b1 && $realtime != pixel_reset_fall) begin
        off_edge_changes++;
        report($sformatf("stripe%s changed its pixel ports %0.3f ns after a pixel_clk edge (pix_valid now %b, core_rst_n %b, pixel clock %s)",
                         moved, $realtime - pixel_edge, pix_valid, core_rst_n, pixel_clock_stopped ? "stopped" : "running"));
      end
    end
  end

  // held pixels
  always @(posedge pixel_clk) begin
    logic [SLICE_COUNT-1:0] held;
    logic [32:0]            held_pixel [SLICE_COUNT];
    for (int s = 0; s < SLICE_COUNT; s++) begin
      held[s] = watching && pix_valid[s] === 1'b1 && pix_ready[s] === 1'b0;
      held_pixel[s] = port_pixel(s);
    end
    #(SETTLE_NS);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (!held[s]) continue;
      if (pix_valid[s] === 1'b1 && port_pixel(s) !== held_pixel[s]) begin
        held_changed++;
        report($sformatf("stripe %0d changed a held pixel from 0x%09h to 0x%09h", s, held_pixel[s], port_pixel(s)));
      end else if (pix_valid[s] !== 1'b1) begin
        if (core_window || pixel_rst_n !== 1'b1) withdrawn++;
        else report($sformatf("stripe %0d withdrew a held pixel outside a reset", s));
      end
    end
  end

  // case

  function automatic bit file_exists(input string file);
    int handle = $fopen(file, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    string files [4] = '{"meta.hex", "regs.hex", "link.hex", "expect_0.hex"};
    foreach (files[i]) begin
      if (!file_exists({case_folder, "/", files[i]})) begin
        report($sformatf("%s/%s is missing", case_folder, files[i]));
        finish_run();
      end
    end
    for (int i = 0; i < 64; i++) meta[i] = 'x;
    $readmemh({case_folder, "/meta.hex"}, meta);
    if (meta[META_SLICES] !== SLICE_COUNT) report($sformatf("case %s is for %0d slices, the bench has %0d", case_folder, meta[META_SLICES], SLICE_COUNT));
    register_count = int'(meta[META_REGISTERS]);
    $readmemh({case_folder, "/regs.hex"}, registers);
    u_link.load({case_folder, "/link.hex"}, int'(meta[META_WORDS]));
    for (int s = 0; s < SLICE_COUNT; s++) u_pixels.load_stripe($sformatf("%s/expect_%0d.hex", case_folder, s), s, int'(meta[META_PIXELS]));
    first_word = u_link.picture_start(PICTURE);
    last_word = u_link.picture_start(PICTURE + 1) - 1;
    width = u_pixels.line_width(0, PICTURE);
    $display("case %s picture %0d: link words %0d to %0d, %0d pixels a line, %0d pixels a stripe",
             case_folder, PICTURE, first_word, last_word, width, u_pixels.picture_pixels(PICTURE));
  endtask

  // start

  task automatic start_bench();
    fork
      begin
        repeat (2) @(posedge core_clk);
        u_link.active = 1;
        u_registers.active = 1;
      end
      begin
        repeat (2) @(posedge pixel_clk);
        u_pixels.active = 1;
      end
      begin
        #(8 * core_period);
        core_rst_n = 1;
      end
      begin
        #(8 * pixel_period);
        pixel_rst_n = 1;
      end
      begin
        repeat (2) @(posedge tck);
        @(negedge tck);
        #1 trst_n = 1;
      end
    join
    u_tap.active = 1;
    repeat (8) @(posedge core_clk);
    #1;
    watching = 1;
  endtask

  task automatic arm();
    for (int i = 0; i < register_count; i++) u_registers.write(registers[i][43:32], registers[i][31:0]);
  endtask

  task automatic wait_stripe(input int s, input int count);
    realtime start = $realtime;
    while (u_pixels.received[s] < count) begin
      @(posedge pixel_clk);
      if ($realtime - start > stall_limit_ns) begin
        report($sformatf("pass %0d: stripe %0d did not reach pixel %0d in %0.0f ns", passes, s, count, stall_limit_ns));
        finish_run();
      end
    end
  endtask

  // a stall of the decoder ends the run here
  task automatic wait_pixels(input string what);
    realtime last_progress = $realtime;
    int last_missing = u_pixels.missing();
    while (!u_pixels.done()) begin
      @(posedge core_clk);
      if (u_pixels.missing() != last_missing) begin
        last_missing = u_pixels.missing();
        last_progress = $realtime;
      end
      if ($realtime - last_progress > stall_limit_ns) begin
        report($sformatf("pass %0d, %s: no pixel for %0.0f ns, %0d pixels still missing (stripes at %0d %0d %0d of %0d %0d %0d)",
                         passes, what, stall_limit_ns, last_missing, u_pixels.received[0], u_pixels.received[1], u_pixels.received[2],
                         u_pixels.expected_count[0], u_pixels.expected_count[1], u_pixels.expected_count[2]));
        finish_run();
      end
    end
  endtask

  task automatic whole_picture(input string what);
    u_pixels.append_picture(PICTURE);
    u_link.send(first_word, last_word);
    wait_pixels(what);
  endtask

  function automatic void note_figure(inout int smallest, inout int largest, input int value);
    if (smallest < 0 || value < smallest) smallest = value;
    if (value > largest) largest = value;
  endfunction

  // core reset

  // edges are counted from the fall of core_rst_n, and a stripe has stopped after edge n when
  // pix_valid is low from then to the end of the window (0 when it was low at once)
  task automatic watch_stop(output int stop [SLICE_COUNT]);
    #(SETTLE_NS);
    for (int s = 0; s < SLICE_COUNT; s++) stop[s] = pix_valid[s] !== 1'b0 ? 1 : 0;
    for (int edge_count = 1; edge_count <= WINDOW_EDGES; edge_count++) begin
      @(posedge pixel_clk);
      #(SETTLE_NS);
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (pix_valid[s] !== 1'b0) stop[s] = edge_count + 1;
      end
    end
  endtask

  task automatic check_stop(input int stop [SLICE_COUNT], input string what);
    string text = "";
    for (int s = 0; s < SLICE_COUNT; s++) begin
      text = {text, $sformatf(" %0d", stop[s])};
      if (stop[s] > WINDOW_EDGES) report($sformatf("pass %0d: stripe %0d still offers pixels %0d pixel_clk edges after the core reset", passes, s, WINDOW_EDGES));
      else if (stop[s] > STOP_LIMIT) report($sformatf("pass %0d: stripe %0d stopped after %0d pixel_clk edges, more than %0d", passes, s, stop[s], STOP_LIMIT));
      note_figure(stop_smallest, stop_largest, stop[s]);
    end
    $display("pass %0d: %s: stripes stopped after%s pixel_clk edges", passes, what, text);
  endtask

  task automatic start_core_reset();
    u_link.abort = 1;
    u_pixels.resync_after_reset(0);
    core_window = 1;
    core_rst_n = 0;
  endtask

  // a whole picture after the reset
  task automatic after_core_reset(input string what);
    core_window = 0;
    u_link.abort = 0;
    u_pixels.hold_all = 0;
    arm();
    whole_picture({what, ", next picture"});
  endtask

  // core reset halfway through the picture
  task automatic core_reset_pass(input realtime offset, input bit held);
    int stop [SLICE_COUNT];
    int mark;
    string what = $sformatf("core reset %0.3f ns after a pixel_clk edge, pix_ready %s", offset, held ? "held low" : "high");

    passes++;
    u_pixels.append_picture(PICTURE);
    mark = u_pixels.expected_count[0] - u_pixels.picture_pixels(PICTURE) / 2;
    fork
      u_link.send(first_word, last_word);
      begin
        wait_stripe(0, mark);
        if (held) begin
          u_pixels.hold_all = 1;
          repeat (FILL_CYCLES) @(posedge pixel_clk);
        end
        @(posedge pixel_clk);
        #(offset);
        start_core_reset();
        fork
          begin
            #(8 * core_period);
            core_rst_n = 1;
          end
          watch_stop(stop);
        join
      end
    join
    check_stop(stop, what);
    after_core_reset(what);
  endtask

  // the pixel clock restarts with core_rst_n still low, and the reset ends a few edges later
  task automatic stopped_clock_pass(input realtime offset, input bit held);
    int stop [SLICE_COUNT];
    int mark;
    string what = $sformatf("core reset %0.3f ns after the last pixel_clk edge with the clock stopped, pix_ready %s", offset, held ? "held low" : "high");

    passes++;
    u_pixels.append_picture(PICTURE);
    mark = u_pixels.expected_count[0] - u_pixels.picture_pixels(PICTURE) / 2;
    fork
      u_link.send(first_word, last_word);
      begin
        wait_stripe(0, mark);
        if (held) begin
          u_pixels.hold_all = 1;
          repeat (FILL_CYCLES) @(posedge pixel_clk);
        end
        @(posedge pixel_clk);
        pixel_clock_stopped = 1;
        #(offset);
        start_core_reset();
        fork
          begin
            #(STOPPED_NS);
            pixel_clock_stopped = 0;
            repeat (RESTART_EDGES) @(posedge pixel_clk);
            #1;
            core_rst_n = 1;
          end
          watch_stop(stop);
        join
      end
    join
    check_stop(stop, what);
    after_core_reset(what);
  endtask

  // pixel reset

  // last change of every free_count in the window, in core_clk edges from its opening
  function automatic void check_write_stop(input string since, output string values, output string edges);
    int order [$];
    values = "";
    edges = "";
    foreach (names[i]) if (signals[i] == "free_count") order.push_back(i);
    order.sort() with (names[item]);
    if (order.size() != SLICE_COUNT) report($sformatf("pass %0d: %0d free_count checkers bound, not %0d", passes, order.size(), SLICE_COUNT));
    foreach (order[k]) begin
      int i = order[k];
      values = {values, $sformatf(" %0d", last_value[i])};
      if (!changed[i]) begin
        edges = {edges, " -"};
        continue;
      end
      edges = {edges, $sformatf(" %0d", last_change_edge[i])};
      note_figure(write_stop_smallest, write_stop_largest, int'(last_change_edge[i]));
      if (last_change_edge[i] > WRITE_STOP_LIMIT)
        report($sformatf("pass %0d: free_count still changed %0d core_clk edges after %s (%s)", passes, last_change_edge[i], since, names[i]));
    end
  endfunction

  // pixel reset in line 1, one stripe held with its FIFO full
  task automatic pixel_reset_pass(input realtime offset);
    int held = passes % SLICE_COUNT;
    int start [SLICE_COUNT];
    string values;
    string edges;

    passes++;
    for (int s = 0; s < SLICE_COUNT; s++) start[s] = u_pixels.expected_count[s];
    u_pixels.append_picture(PICTURE);
    fork
      u_link.send(first_word, last_word);
      begin
        for (int s = 0; s < SLICE_COUNT; s++) wait_stripe(s, start[s] + width + width / 2);
        u_pixels.hold_from[held] = u_pixels.received[held];
        repeat (FILL_CYCLES) @(posedge pixel_clk);
        @(posedge core_clk);
        #(offset);
        u_pixels.resync_after_reset(1);
        open_window();
        pixel_rst_n = 0;
        #(8 * pixel_period);
        pixel_rst_n = 1;
        close_window();
        u_pixels.hold_from[held] = -1;
      end
    join

    check_write_stop("the fall of pixel_rst_n", values, edges);
    $display("pass %0d: pixel reset %0.3f ns after a core_clk edge, stripe %0d held: free_count settled at%s after%s core_clk edges",
             passes, offset, held, values, edges);
    whole_picture($sformatf("pixel reset %0.3f ns after a core_clk edge, next picture", offset));
  endtask

  // core clock stopped through the whole pixel reset and for a while after it
  // the FIFOs must drop what they hold and cannot be written without core_clk, so no stripe may
  // offer a pixel until the clock is back
  task automatic stopped_core_pass(input int shift, input realtime offset);
    int held = passes % SLICE_COUNT;
    int start [SLICE_COUNT];
    int offers = 0;
    realtime restart;
    string values;
    string edges;

    passes++;
    for (int s = 0; s < SLICE_COUNT; s++) start[s] = u_pixels.expected_count[s];
    u_pixels.append_picture(PICTURE);
    fork
      u_link.send(first_word, last_word);
      begin
        for (int s = 0; s < SLICE_COUNT; s++) wait_stripe(s, start[s] + width + width / 2 + shift);
        u_pixels.hold_from[held] = u_pixels.received[held];
        repeat (FILL_CYCLES) @(posedge pixel_clk);
        @(posedge core_clk);
        core_clock_stopped = 1;
        #(offset);
        u_pixels.resync_after_reset(1);
        pixel_rst_n = 0;
        #(8 * pixel_period);
        pixel_rst_n = 1;
        u_pixels.hold_from[held] = -1;
        restart = $realtime + STOPPED_NS;
        while ($realtime < restart) begin
          @(posedge pixel_clk);
          #(SETTLE_NS);
          for (int s = 0; s < SLICE_COUNT; s++) begin
            if (pix_valid[s] === 1'b0) continue;
            offers++;
            report($sformatf("pass %0d: stripe %0d offers a pixel (0x%09h) after the pixel reset with core_clk stopped", passes, s, port_pixel(s)));
          end
        end
        open_window();
        core_clock_stopped = 0;
        repeat (WINDOW_EDGES) @(posedge core_clk);
        close_window();
      end
    join

    stopped_offers += offers;
    check_write_stop("the core clock restarted", values, edges);
    $display("pass %0d: pixel reset %0.3f ns after the last core_clk edge, stop %0d pixels later, stripe %0d held: %0d pixels offered with core_clk stopped, free_count settled at%s after%s core_clk edges of the restarted clock",
             passes, offset, shift, held, offers, values, edges);
    whole_picture($sformatf("pixel reset with core_clk stopped, stop %0d pixels later, next picture", shift));
  endtask

  // runs

  task automatic run_core_reset(input bit held);
    for (realtime offset = 0.5; offset < pixel_period - 0.05; offset += 0.5) core_reset_pass(offset, held);
    core_reset_pass(0.02, held);
    core_reset_pass(pixel_period - 0.02, held);
  endtask

  task automatic run_stopped_clock();
    realtime offsets [6] = '{0.02, 3.0, 5.5, 6.0, pixel_period - 0.02, 40.0};
    foreach (offsets[i]) begin
      stopped_clock_pass(offsets[i], 0);
      stopped_clock_pass(offsets[i], 1);
    end
  endtask

  task automatic run_pixel_reset();
    for (realtime offset = 0.25; offset < core_period; offset += 0.5) pixel_reset_pass(offset);
    pixel_reset_pass(0.02);
    pixel_reset_pass(core_period - 0.02);
  endtask

  task automatic run_stopped_core();
    realtime offsets [2] = '{0.02, 6.0};
    for (int shift = 0; shift < 8; shift++) stopped_core_pass(shift, offsets[shift % 2]);
  endtask

  function automatic int planned_passes(input string name);
    if (name == "core_reset_flowing" || name == "core_reset_held") return 24;
    if (name == "core_reset_clock_stopped") return 12;
    if (name == "pixel_reset") return 18;
    if (name == "pixel_reset_clock_stopped") return 8;
    return 0;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (planned_passes(test_name) == 0) begin
      report($sformatf("no run named '%s'", test_name));
      finish_run();
    end
    start_bench();
    if (names.size() != 2 * SLICE_COUNT) report($sformatf("%0d reset crossing checkers bound, not %0d", names.size(), 2 * SLICE_COUNT));
    load_case();
    arm();
    whole_picture("first picture");

    if (test_name == "core_reset_flowing") run_core_reset(0);
    else if (test_name == "core_reset_held") run_core_reset(1);
    else if (test_name == "core_reset_clock_stopped") run_stopped_clock();
    else if (test_name == "pixel_reset_clock_stopped") run_stopped_core();
    else run_pixel_reset();

    if (test_name == "pixel_reset_clock_stopped") begin
      $display("reset crossing run %s: %s (%0d passes, %0d pixels offered with core_clk stopped, %0d watched changes, %0d off a core_clk edge, FIFO write sides settled after %0d to %0d core_clk edges of the restarted clock, limit %0d)",
               test_name, total_errors() == 0 && passes == planned_passes(test_name) && write_stop_largest >= 0 ? "pass" : "fail",
               passes, stopped_offers, reset_crossing_records::changes, reset_crossing_records::errors, write_stop_smallest, write_stop_largest, WRITE_STOP_LIMIT);
      $display("FIGURE pixel_reset_write_stop_core_cycles %0d", write_stop_largest);
    end else if (test_name == "pixel_reset") begin
      $display("reset crossing run %s: %s (%0d passes, %0d watched changes, %0d off a core_clk edge, FIFO write sides settled after %0d to %0d core_clk edges, limit %0d)",
               test_name, total_errors() == 0 && passes == planned_passes(test_name) && write_stop_largest >= 0 ? "pass" : "fail",
               passes, reset_crossing_records::changes, reset_crossing_records::errors, write_stop_smallest, write_stop_largest, WRITE_STOP_LIMIT);
      $display("FIGURE pixel_reset_write_stop_core_cycles %0d", write_stop_largest);
    end else begin
      $display("reset crossing run %s: %s (%0d passes, %0d port changes, %0d off a pixel_clk edge, %0d held pixels changed, %0d withdrawn by the reset, stripes stopped after %0d to %0d pixel_clk edges, limit %0d)",
               test_name, total_errors() == 0 && passes == planned_passes(test_name) && stop_largest >= 0 ? "pass" : "fail",
               passes, port_changes, off_edge_changes, held_changed, withdrawn, stop_smallest, stop_largest, STOP_LIMIT);
      $display("FIGURE core_reset_stop_pixel_cycles %0d", stop_largest);
    end
    finish_run();
  end

endmodule
