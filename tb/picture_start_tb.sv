`timescale 1ns/1ps

module picture_start_tb;

  localparam int SLICE_COUNT = 3;
  localparam int DEPTH = 65536;
  localparam int REGISTER_DEPTH = 1024;
  localparam int PICTURE_DEPTH = 64;
  localparam int HOLD_DEPTH = 64;
  localparam int SET_REGISTERS = 6;
  localparam int GAPS = 8;
  localparam int WAIT_CYCLES = 64;
  localparam int SETTLE_CYCLES = 16;

  localparam logic [11:0] CTRL = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] IRQ_STATUS = 12'h018;
  localparam logic [11:0] PICTURE = 12'h020;
  localparam logic [11:0] SLICE0_PIXELS = 12'h100;
  localparam logic [11:0] SLICE2_OVERRUNS = 12'h158;
  localparam int SLICE_STRIDE = 32;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_APPLY = 32'h2;
  localparam logic [4:0] IRQ_STRAY = 5'h08;
  localparam logic [4:0] IRQ_ALL = 5'h1F;
  localparam int HOLD_FOR_COUNTER = 1;

  localparam int META_WORDS = 0;
  localparam int META_PIXELS = 1;
  localparam int META_REGISTERS = 8;
  localparam int META_PICTURES = 9;
  localparam int META_SLICES = 10;
  localparam int META_PICTURE_WRITES = 12;

  // a STATUS field that a check leaves open
  localparam int ANY = -1;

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

  string       test_name;
  string       case_folder;
  logic [31:0] meta [128];
  logic [43:0] registers [REGISTER_DEPTH];
  logic [43:0] picture_registers [REGISTER_DEPTH];
  logic [31:0] outcomes [PICTURE_DEPTH * (SLICE_COUNT + 1)];
  logic [95:0] holds [HOLD_DEPTH];
  int          hold_count;
  int          picture_count;
  logic [31:0] sets [PICTURE_DEPTH][SET_REGISTERS];
  int          pixel_offset [SLICE_COUNT];
  int          pictures_sent = 0;
  int          errors = 0;
  int          printed = 0;
  int          trial_mark = 0;
  int          trials_passed = 0;
  int          trials_failed = 0;
  realtime     watchdog_ns = 5_000_000;
  realtime     stall_limit_ns = 200_000;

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
    if (total_errors() == 0 && trials_failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, %0d of %0d trials failed", total_errors(), trials_failed, trials_passed + trials_failed);
    $finish;
  endtask

  initial begin
    do #10_000; while ($realtime < watchdog_ns);
    report($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_run();
  end

  function automatic void begin_trial();
    trial_mark = total_errors();
  endfunction

  function automatic void end_trial(input string label, input string details);
    bit pass = total_errors() == trial_mark;
    if (pass) trials_passed++;
    else trials_failed++;
    $display("trial: %s: %s (%s)", label, pass ? "pass" : "fail", details);
  endfunction

  // case

  function automatic bit file_exists(input string file);
    int handle = $fopen(file, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // the parameter registers that each picture uses, from the first set and the writes between pictures
  task automatic load_sets();
    int next = 0;
    for (int i = 0; i < int'(meta[META_REGISTERS]); i++) begin
      int index = (int'(registers[i][43:32]) - int'(PICTURE)) / 4;
      if (index >= 0 && index < SET_REGISTERS) sets[0][index] = registers[i][31:0];
    end
    for (int p = 1; p < picture_count; p++) begin
      sets[p] = sets[p - 1];
      for (int i = 0; i < int'(meta[META_PICTURE_WRITES + p]); i++) begin
        int index = (int'(picture_registers[next][43:32]) - int'(PICTURE)) / 4;
        if (index >= 0 && index < SET_REGISTERS) sets[p][index] = picture_registers[next][31:0];
        next++;
      end
    end
  endtask

  task automatic load_case(input string folder);
    string files [4] = '{"meta.hex", "regs.hex", "link.hex", "pictures.hex"};

    case_folder = folder;
    foreach (files[i]) begin
      if (!file_exists({case_folder, "/", files[i]})) begin
        report($sformatf("%s/%s is missing", case_folder, files[i]));
        finish_run();
      end
    end
    for (int i = 0; i < 128; i++) meta[i] = 'x;
    $readmemh({case_folder, "/meta.hex"}, meta);
    if (meta[META_SLICES] !== SLICE_COUNT) report($sformatf("case %s is for %0d slices, the bench has %0d", case_folder, meta[META_SLICES], SLICE_COUNT));
    picture_count = int'(meta[META_PICTURES]);
    if (picture_count > PICTURE_DEPTH) begin
      report($sformatf("case %s has %0d pictures, more than the bench's %0d", case_folder, picture_count, PICTURE_DEPTH));
      finish_run();
    end
    $readmemh({case_folder, "/regs.hex"}, registers);
    if (file_exists({case_folder, "/regs_pictures.hex"})) $readmemh({case_folder, "/regs_pictures.hex"}, picture_registers);
    for (int i = 0; i < PICTURE_DEPTH * (SLICE_COUNT + 1); i++) outcomes[i] = 'x;
    $readmemh({case_folder, "/pictures.hex"}, outcomes);
    hold_count = 0;
    for (int i = 0; i < HOLD_DEPTH; i++) holds[i] = 'x;
    if (file_exists({case_folder, "/holds.hex"})) begin
      $readmemh({case_folder, "/holds.hex"}, holds);
      while (hold_count < HOLD_DEPTH && ^holds[hold_count] !== 1'bx) hold_count++;
    end
    u_link.load({case_folder, "/link.hex"}, int'(meta[META_WORDS]));
    for (int s = 0; s < SLICE_COUNT; s++) u_pixels.load_stripe($sformatf("%s/expect_%0d.hex", case_folder, s), s, int'(meta[META_PIXELS]));
    load_sets();
  endtask

  // picture geometry and words

  function automatic int slice_width(input int p);
    return int'(sets[p][0][10:0]);
  endfunction

  function automatic int picture_height(input int p);
    return int'(sets[p][0][26:16]);
  endfunction

  function automatic int chunk_words(input int p);
    return (slice_width(p) * int'(sets[p][1][19:16]) + 63) / 64;
  endfunction

  function automatic int start_word(input int p);
    return u_link.picture_start(p);
  endfunction

  // the picture's own words, without the strays that follow it
  function automatic int picture_words(input int p);
    int whole = SLICE_COUNT * picture_height(p) * chunk_words(p);
    int span = start_word(p + 1) - start_word(p);
    return span < whole ? span : whole;
  endfunction

  function automatic int last_word(input int p);
    return start_word(p) + picture_words(p) - 1;
  endfunction

  function automatic int middle_word(input int p);
    return start_word(p) + picture_words(p) / 2;
  endfunction

  function automatic int strays_before(input int p);
    return p == 0 ? start_word(0) : start_word(p) - last_word(p - 1) - 1;
  endfunction

  function automatic logic [4:0] picture_flags(input int p);
    logic [4:0] flags = outcomes[(SLICE_COUNT + 1) * p][4:0];
    flags &= ~IRQ_STRAY;
    if (strays_before(p) > 0) flags |= IRQ_STRAY;
    return flags;
  endfunction

  function automatic longint taken(input int index);
    return u_link.take_cycle[index];
  endfunction

  // resets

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
        repeat (2) @(posedge tck);
        @(negedge tck);
        #1 trst_n = 1;
      end
    join
    u_tap.active = 1;
  endtask

  task automatic reset_block();
    @(posedge core_clk);
    #1;
    core_rst_n = 0;
    pixel_rst_n = 0;
    fork
      #(8 * core_period) core_rst_n = 1;
      #(8 * pixel_period) pixel_rst_n = 1;
    join
    repeat (8) @(posedge core_clk);
    #1;
  endtask

  task automatic open_run(input string folder, input int first);
    start_bench();
    load_case(folder);
    for (int s = 0; s < SLICE_COUNT; s++) pixel_offset[s] = u_pixels.picture_start(s, first);
    reset_block();
  endtask

  // registers

  task automatic write_set(input int p);
    for (int i = 0; i < SET_REGISTERS; i++) u_registers.write(PICTURE + 12'(4 * i), sets[p][i]);
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    u_registers.write(CTRL, value);
  endtask

  function automatic void compare_field(input string label, input logic [31:0] value, input string field, input int actual, input int expected);
    if (expected != ANY && actual != expected) report($sformatf("%s: STATUS 0x%08h, %s reads %0d, expected %0d", label, value, field, actual, expected));
  endfunction

  task automatic check_status(input string label, input int busy, input int armed, input int stray, input int framing,
                              input int overrun, input int chunk, output logic [31:0] value);
    u_registers.read(STATUS, value);
    compare_field(label, value, "BUSY", int'(value[0]), busy);
    compare_field(label, value, "ARMED", int'(value[1]), armed);
    compare_field(label, value, "STRAY", int'(value[2]), stray);
    compare_field(label, value, "FRAMING", int'(value[3]), framing);
    compare_field(label, value, "OVERRUN", int'(value[4]), overrun);
    compare_field(label, value, "C", int'(value[15:8]), chunk);
  endtask

  // IRQ_STATUS must show exactly the expected bits, and is cleared after the read
  task automatic check_irq(input string label, input logic [4:0] expected, output logic [31:0] value);
    u_registers.read(IRQ_STATUS, value);
    if (value !== {27'd0, expected}) report($sformatf("%s: IRQ_STATUS reads 0x%02h, expected 0x%02h", label, value, expected));
    u_registers.write(IRQ_STATUS, {27'd0, IRQ_ALL});
  endtask

  // link and pixels

  task automatic send_picture(input int p);
    u_pixels.append_picture(p);
    pictures_sent++;
  endtask

  task automatic wait_taken(input int index, input string label);
    realtime since = $realtime;
    while (taken(index) == 0) begin
      @(posedge core_clk);
      #1;
      if ($realtime - since > stall_limit_ns) begin
        report($sformatf("%s: link word %0d not taken within %0.0f ns", label, index, stall_limit_ns));
        finish_run();
      end
    end
  endtask

  task automatic wait_pixels(input string label);
    realtime last_progress = $realtime;
    int last_missing = u_pixels.missing();
    while (!u_pixels.done()) begin
      @(posedge core_clk);
      if (u_pixels.missing() != last_missing) begin
        last_missing = u_pixels.missing();
        last_progress = $realtime;
      end
      if ($realtime - last_progress > stall_limit_ns) begin
        report($sformatf("%s: no pixel for %0.0f ns, %0d pixels still missing", label, stall_limit_ns, last_missing));
        finish_run();
      end
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #1;
  endtask

  // the link waits before the word until the counters show the case's count, and then until every
  // stripe has shown the pictures sent, so that the picture is written however long the ring drains
  task automatic hold_before(input int word);
    for (int i = 0; i < hold_count; i++) begin
      int stripe = int'(holds[i][91:88]);
      int target;
      logic [31:0] value;
      realtime since = $realtime;

      if (int'(holds[i][87:64]) != word) continue;
      if (int'(holds[i][95:92]) != HOLD_FOR_COUNTER) report($sformatf("hold %0d is of kind %0d, the bench knows only counter holds", i, holds[i][95:92]));
      target = int'(holds[i][63:32]) - pixel_offset[stripe];
      do begin
        u_registers.read(SLICE0_PIXELS + 12'(SLICE_STRIDE * stripe), value);
        if ($realtime - since > stall_limit_ns) begin
          report($sformatf("hold before word %0d: SLICE%0d_PIXELS reads %0d, %0d never reached", word, stripe, value, target));
          finish_run();
        end
      end while (value < target);
    end
    wait_pixels($sformatf("hold before word %0d", word));
  endtask

  function automatic int hold_word(input int p);
    for (int i = 0; i < hold_count; i++) begin
      int word = int'(holds[i][87:64]);
      if (word > start_word(p) && word <= start_word(p + 1)) return word;
    end
    return -1;
  endfunction

  // parameter sets taken while a link_first waits

  task automatic run_waiting_enable();
    logic [31:0] status;
    logic [31:0] irq;
    int b = 0;
    int c = 1;

    open_run("tests/cases/parameter_copy", b);
    begin_trial();
    write_set(b);
    write_ctrl(CTRL_APPLY);
    send_picture(b);
    send_picture(c);
    fork
      u_link.send(start_word(b), last_word(c));
      begin
        wait_taken(start_word(b), "B's link_first");
        check_status("B's link_first waits with ENABLE 0", ANY, 0, 0, 0, 0, ANY, status);
        write_set(c);
        write_ctrl(CTRL_APPLY);
        check_status("set C applied while B's link_first waits", ANY, 1, 0, 0, 0, ANY, status);
        repeat (WAIT_CYCLES) @(posedge core_clk);
        if (taken(start_word(b) + 2) != 0) report("the second word behind a link_first was taken while ENABLE is 0");
        write_ctrl(CTRL_ENABLE);
        wait_taken(middle_word(b), "B");
        check_status("during B", 1, 1, 0, 0, 0, chunk_words(b), status);
        wait_taken(middle_word(c), "C");
        check_status("during C", 1, 0, 0, 0, 0, chunk_words(c), status);
      end
    join
    wait_pixels("C");
    check_status("after C", 0, 0, 0, 0, 0, ANY, status);
    check_irq("after B and C", picture_flags(b) | picture_flags(c), irq);
    end_trial("ENABLE 0 while B's link_first waits, set C applied, then ENABLE 1",
              $sformatf("C %0d during B, %0d during C", chunk_words(b), chunk_words(c)));
  endtask

  task automatic run_waiting_written();
    logic [31:0] status;
    logic [31:0] irq;
    longint apply_ack = 0;
    int d = 2;
    int e = 3;
    int f = 4;

    open_run("tests/cases/parameter_copy", d);
    begin_trial();
    write_set(d);
    write_ctrl(CTRL_ENABLE | CTRL_APPLY);
    send_picture(d);
    send_picture(e);
    send_picture(f);
    fork
      u_link.send(start_word(d), last_word(f));
      begin
        wait_taken(start_word(d), "D's link_first");
        write_set(e);
        write_ctrl(CTRL_ENABLE | CTRL_APPLY);
        write_set(f);
        if (taken(start_word(e)) != 0) report("E's link_first was taken before its set was applied");
        wait_taken(start_word(e), "E's link_first");
        check_status("E's link_first waits for D", ANY, 0, 0, 0, 0, ANY, status);
        write_ctrl(CTRL_ENABLE | CTRL_APPLY);
        #1;
        apply_ack = u_link.cycle;
        if (taken(start_word(e) + 2) != 0 && taken(start_word(e) + 2) <= apply_ack)
          report("E's link_first had left the queue before the APPLY of F was acknowledged");
        check_status("set F applied while E's link_first waits", ANY, 1, 0, 0, 0, ANY, status);
        wait_taken(middle_word(e), "E");
        check_status("during E", 1, 1, 0, 0, 0, chunk_words(e), status);
        wait_taken(middle_word(f), "F");
        check_status("during F", 1, 0, 0, 0, 0, chunk_words(f), status);
      end
    join
    wait_pixels("F");
    check_status("after F", 0, 0, 0, 0, 0, ANY, status);
    check_irq("after D, E and F", picture_flags(d) | picture_flags(e) | picture_flags(f), irq);
    end_trial("E's link_first waits while D is written, set F applied, ENABLE 1 throughout",
              $sformatf("APPLY acknowledged %0d cycles after E's link_first, the second word behind it taken %0d cycles after",
                        apply_ack - taken(start_word(e)), taken(start_word(e) + 2) - taken(start_word(e))));
  endtask

  task automatic run_queued();
    logic [31:0] status;
    logic [31:0] irq;
    int x = 5;
    int y = 6;
    int z = 7;

    open_run("tests/cases/parameter_copy", x);
    begin_trial();
    write_set(x);
    write_ctrl(CTRL_APPLY);
    send_picture(x);
    send_picture(y);
    send_picture(z);
    fork
      u_link.send(start_word(x), last_word(z));
      begin
        wait_taken(start_word(y), "Y's link_first");
        if (taken(start_word(y)) != taken(start_word(x)) + 1) report("Y's link_first was not taken in the cycle after X's");
        check_status("X and Y wait with ENABLE 0", ANY, 0, 0, 0, 0, ANY, status);
        write_set(z);
        write_ctrl(CTRL_APPLY);
        check_status("set H applied while X and Y wait", ANY, 1, 0, 0, 0, ANY, status);
        repeat (WAIT_CYCLES) @(posedge core_clk);
        if (taken(start_word(y) + 1) != 0) report("a word behind two waiting link_first words was taken while ENABLE is 0");
        write_ctrl(CTRL_ENABLE);
        wait_taken(middle_word(y), "Y");
        check_status("during Y", 1, 1, 0, 0, 0, chunk_words(y), status);
        wait_taken(middle_word(z), "Z");
        check_status("during Z", 1, 0, 0, 0, 0, chunk_words(z), status);
      end
    join
    wait_pixels("Z");
    check_status("after Z", 0, 0, 0, 0, 0, ANY, status);
    check_irq("after X, Y and Z", picture_flags(x) | picture_flags(y) | picture_flags(z), irq);
    end_trial("link_first Y queued behind X with ENABLE 0, set H applied, then ENABLE 1",
              $sformatf("X concealed as %0d x %0d, C %0d during Y, %0d during Z", slice_width(x), picture_height(x),
                        chunk_words(y), chunk_words(z)));
  endtask

  task automatic run_queued_apply();
    logic [31:0] status;
    logic [31:0] irq;
    longint apply_request = 0;
    int x = 8;
    int y = 9;

    open_run("tests/cases/parameter_copy", x);
    begin_trial();
    write_set(x);
    write_ctrl(CTRL_APPLY);
    write_set(y);
    send_picture(x);
    send_picture(y);

    // a request presented one step after edge k is taken at edge k + 2, and so is a link word
    // presented one step after edge k + 1
    @(posedge core_clk);
    #1;
    fork
      begin
        u_registers.drive_now = 1;
        u_registers.write(CTRL, CTRL_APPLY);
        apply_request = u_registers.last_request_cycle;
      end
      begin
        @(posedge core_clk);
        #1;
        u_link.drive_now = 1;
        u_link.send(start_word(x), last_word(y));
      end
      begin
        wait_taken(start_word(y), "Y2's link_first");
        wait (apply_request != 0);
        if (taken(start_word(x)) != apply_request + 1)
          report($sformatf("the APPLY was taken at edge %0d and X2's link_first at edge %0d", apply_request + 1, taken(start_word(x))));
        if (taken(start_word(y)) != taken(start_word(x)) + 1) report("Y2's link_first was not taken in the cycle after X2's");
        check_status("X2 and Y2 wait with ENABLE 0", ANY, 0, 0, 0, 0, ANY, status);
        write_ctrl(CTRL_ENABLE);
        wait_taken(middle_word(y), "Y2");
        check_status("during Y2", 1, 0, 0, 0, 0, chunk_words(y), status);
      end
    join
    wait_pixels("Y2");
    check_status("after Y2", 0, 0, 0, 0, 0, ANY, status);
    check_irq("after X2 and Y2", picture_flags(x) | picture_flags(y), irq);
    end_trial("APPLY of J in the cycle of X2's link_first, Y2 queued behind it",
              $sformatf("X2 concealed as %0d x %0d, C %0d during Y2", slice_width(x), picture_height(x), chunk_words(y)));
  endtask

  // status bits at the next picture's start

  task automatic run_stray_clear();
    logic [31:0] during;
    logic [31:0] after;
    logic [31:0] irq;
    int first = 0;
    int last = 24;

    open_run("tests/cases/status_clear", first);
    write_set(first);
    write_ctrl(CTRL_ENABLE | CTRL_APPLY);
    send_picture(first);
    u_link.send(start_word(first), last_word(first));
    wait_pixels("picture 0");
    check_irq("after picture 0", picture_flags(first), irq);

    for (int p = first + 1; p <= last; p++) begin
      int count = strays_before(p);
      int gap = (p - first - 1) % GAPS;

      begin_trial();
      if (count < 1 || count > 3) report($sformatf("picture %0d follows %0d stray words, the run needs one to three", p, count));
      send_picture(p);
      u_link.send(last_word(p - 1) + 1, start_word(p) - 1);
      repeat (gap) @(posedge core_clk);
      if (gap > 0) #1;
      fork
        u_link.send(start_word(p), last_word(p));
        begin
          wait_taken(start_word(p), $sformatf("picture %0d", p));
          if (taken(start_word(p)) - taken(start_word(p) - 1) != gap + 1)
            report($sformatf("picture %0d: link_first taken %0d cycles after the last stray, not %0d", p,
                             taken(start_word(p)) - taken(start_word(p) - 1), gap + 1));
          wait_taken(middle_word(p), $sformatf("picture %0d", p));
          check_status($sformatf("during picture %0d", p), 1, 0, 0, 0, 0, ANY, during);
        end
      join
      wait_pixels($sformatf("picture %0d", p));
      check_status($sformatf("after picture %0d", p), 0, 0, 0, 0, 0, ANY, after);
      check_irq($sformatf("after picture %0d", p), picture_flags(p), irq);
      end_trial($sformatf("%0d stray words, link_first %0d idle cycles after the last", count, gap),
                $sformatf("STATUS 0x%08h during, 0x%08h after, IRQ_STATUS 0x%02h", during, after, irq));
    end
  endtask

  // started picture
  task automatic check_started(input int p, input int first, output logic [31:0] status, output logic [31:0] irq);
    check_status($sformatf("during picture %0d", p), 1, 0, 0, 0, 0, ANY, status);
    check_irq($sformatf("during picture %0d", p), p == first ? 5'h00 : picture_flags(p - 1), irq);
  endtask

  task automatic run_framing_clear();
    logic [31:0] status;
    logic [31:0] irq;
    int first = 25;
    int last = 34;
    int gap = 0;
    int breaking = -1;
    int idle = 0;
    string label = "";

    open_run("tests/cases/status_clear", first);
    write_set(first);
    write_ctrl(CTRL_ENABLE | CTRL_APPLY);

    for (int p = first; p <= last; p++) begin
      int word = hold_word(p);

      send_picture(p);
      if (word >= 0) begin
        // every word but the breaking one taken, so the picture has started and its own length
        // error is still to come
        u_link.send(start_word(p), word - 1);
        check_started(p, first, status, irq);
      end else begin
        fork
          u_link.send(start_word(p), last_word(p));
          begin
            wait_taken(middle_word(p), $sformatf("picture %0d", p));
            check_started(p, first, status, irq);
          end
        join
      end
      if (breaking >= 0 && taken(start_word(p)) - taken(breaking) != idle + 1)
        report($sformatf("picture %0d: link_first taken %0d cycles after the length error, not %0d", p,
                         taken(start_word(p)) - taken(breaking), idle + 1));
      if (p > first) end_trial(label, $sformatf("STATUS 0x%08h and IRQ_STATUS 0x%02h during the next picture", status, irq));
      if (word < 0) break;

      begin_trial();
      hold_before(word);
      if (u_link.words[word][64]) begin
        label = "link_first cutting the last chunk";
        breaking = -1;
      end else begin
        u_link.send(word, word);
        repeat (gap) @(posedge core_clk);
        if (gap > 0) #1;
        label = $sformatf("length error on the last word, link_first %0d idle cycles after it", gap);
        breaking = word;
        idle = gap;
        gap = (gap + 1) % GAPS;
      end
    end

    wait_pixels($sformatf("picture %0d", last));
    check_status("after the last picture", 0, 0, 0, 0, 0, ANY, status);
    check_irq("after the last picture", picture_flags(last), irq);
  endtask

  task automatic run_overrun_clear();
    logic [31:0] during;
    logic [31:0] after;
    logic [31:0] irq;
    logic [31:0] overruns;
    int first = 35;
    int last = 50;

    open_run("tests/cases/status_clear", first);
    write_set(first);
    write_ctrl(CTRL_ENABLE | CTRL_APPLY);

    for (int p = first; p < last; p += 2) begin
      int k = p + 1;
      int gap = ((p - first) / 2) % GAPS;

      begin_trial();
      if (outcomes[(SLICE_COUNT + 1) * p][4] !== 1'b1 || outcomes[(SLICE_COUNT + 1) * k][4] !== 1'b0)
        report($sformatf("pictures %0d and %0d are not an overrun and a clean picture", p, k));
      send_picture(p);
      send_picture(k);
      u_link.send(start_word(p), last_word(p));
      repeat (gap) @(posedge core_clk);
      if (gap > 0) #1;
      fork
        u_link.send(start_word(k), last_word(k));
        begin
          wait_taken(middle_word(k), $sformatf("picture %0d", k));
          check_status($sformatf("during picture %0d", k), 1, 0, 0, 0, 0, ANY, during);
        end
      join
      wait_pixels($sformatf("picture %0d", k));
      check_status($sformatf("after picture %0d", k), 0, 0, 0, 0, 0, ANY, after);
      check_irq($sformatf("after picture %0d", k), picture_flags(p) | picture_flags(k), irq);
      u_registers.read(SLICE2_OVERRUNS, overruns);
      if (overruns !== 32'((p - first) / 2 + 1))
        report($sformatf("SLICE2_OVERRUNS reads %0d after %0d overrunning pictures", overruns, (p - first) / 2 + 1));
      end_trial($sformatf("overrun in the last slice, link_first offered %0d idle cycles after the last word", gap),
                $sformatf("taken %0d cycles after it, STATUS 0x%08h during, 0x%08h after, IRQ_STATUS 0x%02h",
                          taken(start_word(k)) - taken(last_word(p)), during, after, irq));
    end
  endtask

  // run

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "waiting_enable": run_waiting_enable();
      "waiting_written": run_waiting_written();
      "queued": run_queued();
      "queued_apply": run_queued_apply();
      "stray_clear": run_stray_clear();
      "framing_clear": run_framing_clear();
      "overrun_clear": run_overrun_clear();
      default: report($sformatf("unknown run '%s'", test_name));
    endcase
    $display("FIGURE pictures %0d", pictures_sent);
    $display("FIGURE cycles %0d", u_link.cycle);
    finish_run();
  end

endmodule
