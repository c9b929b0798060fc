`timescale 1ns/1ps

module picture_liveness_tb;

  localparam int SLICE_COUNT = 3;
  localparam int DEPTH = 65536;
  localparam int REGISTER_DEPTH = 1024;
  localparam int PICTURE_DEPTH = 64;
  localparam int COUNTERS = 7;
  localparam int PAUSE_CYCLES = 40_000;

  localparam logic [11:0] CTRL = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] IRQ_STATUS = 12'h018;
  localparam logic [31:0] IRQ_FRAMING = 32'h4;
  localparam logic [31:0] IRQ_ALL = 32'h1F;
  localparam logic [31:0] STATUS_BUSY = 32'h1;

  localparam int META_WORDS = 0;
  localparam int META_PIXELS = 1;
  localparam int META_REGISTERS = 8;
  localparam int META_PICTURES = 9;
  localparam int META_SLICES = 10;
  localparam int META_PICTURE_REGISTERS = 12;

  localparam int COUNTER_CYCLES = 1;
  localparam int COUNTER_WAITS = 2;

  // bound T
  localparam longint BOUND_CYCLES = 2048;
  localparam longint BOUND_LINE_CYCLES = 64;
  localparam longint BOUND_LINE_PIXEL_CYCLES = 8;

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
  string       case_name;
  string       case_folder;
  logic [31:0] meta [64];
  logic [43:0] registers [REGISTER_DEPTH];
  logic [43:0] picture_registers [REGISTER_DEPTH];
  int          register_count;
  int          picture_register_start [PICTURE_DEPTH];
  int          picture_register_count [PICTURE_DEPTH];
  logic [31:0] model_counters [SLICE_COUNT][COUNTERS];
  int          pictures;
  int          first_word [PICTURE_DEPTH];
  int          last_word [PICTURE_DEPTH];
  logic [31:0] picture_interrupts [PICTURE_DEPTH];
  bit          pairs = 0;
  int          pauses = 0;
  int          pauses_passed = 0;

  int          errors = 0;
  int          printed = 0;
  realtime     watchdog_ns = 3_000_000;
  realtime     stall_limit_ns = 200_000;
  bit          pausing = 0;
  realtime     last_progress = 0;

  typedef enum int {UNCHECKED, IN_TIME, LATE, NOT_ENDED} outcome_t;

  outcome_t    stripe_outcome [PICTURE_DEPTH][SLICE_COUNT];
  realtime     stripe_elapsed [PICTURE_DEPTH][SLICE_COUNT];
  realtime     stripe_bound [PICTURE_DEPTH][SLICE_COUNT];
  real         worst_share = 0;

  function automatic void report(input string message);
    errors++;
    if (printed < 40) $display("error: %0t: %s", $realtime, message);
    printed++;
  endfunction

  function automatic int total_errors();
    return errors + u_link.errors + u_registers.errors + u_pixels.errors + u_tap.errors;
  endfunction

  // one line a picture, whether or not the run got that far
  task automatic report_pictures();
    int passed = 0;
    for (int p = 0; p < pictures; p++) begin
      string stripes = "";
      bit pass = 1;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        case (stripe_outcome[p][s])
          IN_TIME: stripes = {stripes, $sformatf(", stripe %0d %0.1f of %0.1f ns", s, stripe_elapsed[p][s], stripe_bound[p][s])};
          LATE: stripes = {stripes, $sformatf(", stripe %0d late, %0.1f of %0.1f ns", s, stripe_elapsed[p][s], stripe_bound[p][s])};
          NOT_ENDED: stripes = {stripes, $sformatf(", stripe %0d not ended within %0.1f ns", s, stripe_bound[p][s])};
          default: ;
        endcase
        if (stripe_outcome[p][s] != IN_TIME) pass = 0;
      end
      if (u_link.take_cycle[last_word[p]] == 0) stripes = ", its last word was not taken";
      if (pass) passed++;
      $display("picture %0d: %s (%s%s)", p, pass ? "pass" : "fail", picture_text(p), stripes);
    end
    $display("liveness: %0d of %0d pictures ended within the bound on every stripe, largest share of the bound %0.3f",
             passed, pictures, worst_share);
    if (pairs) $display("pauses: %0d of %0d passed", pauses_passed, pauses);
  endtask

  task automatic finish_run();
    #1;
    report_pictures();
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
    $finish;
  endtask

  initial begin
    do #10_000; while ($realtime < watchdog_ns);
    report($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // A hang stops the link and the stripes together, so a long stretch with no
  // word taken and no pixel shown fails the run, except in the bench's own pause.
  initial begin
    int taken;
    int shown;
    int now_shown;
    taken = 0;
    shown = 0;
    forever begin
      @(posedge core_clk);
      now_shown = 0;
      for (int s = 0; s < SLICE_COUNT; s++) now_shown += u_pixels.received[s];
      if (u_link.taken != taken || now_shown != shown || pausing) begin
        taken = u_link.taken;
        shown = now_shown;
        last_progress = $realtime;
      end else if ($realtime - last_progress > stall_limit_ns) begin
        report_hang();
        finish_run();
      end
    end
  end

  task automatic report_hang();
    logic [31:0] status;
    u_registers.read(STATUS, status);
    report($sformatf("no word taken and no pixel shown for %0.0f ns: link_ready %b, %0d of %0d words taken, stripes at %0d %0d %0d of %0d %0d %0d pixels, STATUS 0x%08h",
                     stall_limit_ns, link_ready, u_link.taken, u_link.word_count,
                     u_pixels.received[0], u_pixels.received[1], u_pixels.received[2],
                     u_pixels.expected_count[0], u_pixels.expected_count[1], u_pixels.expected_count[2], status));
  endtask

  // liveness

  initial begin
    forever begin
      @(u_link.word_taken);
      for (int p = 0; p < pictures; p++) begin
        if (u_link.taken_index == last_word[p]) begin
          fork
            automatic int picture = p;
            automatic realtime taken_time = u_link.edge_time;
            liveness_picture(picture, taken_time);
          join_none
        end
      end
    end
  end

  task automatic liveness_picture(input int picture, input realtime taken_time);
    int copy = u_pixels.latest_copy(picture);
    if (copy < 0) begin
      report($sformatf("picture %0d was sent before its pixels were expected", picture));
      return;
    end
    for (int s = 0; s < SLICE_COUNT; s++) begin
      fork
        automatic int stripe = s;
        liveness_stripe(picture, copy, stripe, taken_time);
      join_none
    end
  endtask

  // N and L count every pixel and open line that the stripe must still show up
  // to the end of the picture, earlier pictures' included
  task automatic liveness_stripe(input int picture, input int copy, input int s, input realtime taken_time);
    int      last = u_pixels.copy_start[copy] + u_pixels.copy_count[copy];
    int      untaken = last - u_pixels.received[s];
    int      lines = 0;
    longint  held = 0;
    realtime bound;
    realtime elapsed;

    for (int k = 0; k <= copy; k++) begin
      int start = u_pixels.copy_start[k];
      int stop = start + u_pixels.copy_count[k];
      if (stop <= u_pixels.received[s]) continue;
      if (start < u_pixels.received[s]) start = u_pixels.received[s];
      lines += (stop - start + u_pixels.copy_width[k] - 1) / u_pixels.copy_width[k];
    end

    forever begin
      bound = real'(BOUND_CYCLES + BOUND_LINE_CYCLES * lines) * core_period
            + real'(longint'(untaken) + BOUND_LINE_PIXEL_CYCLES * lines + held) * pixel_period;
      stripe_bound[picture][s] = bound;
      if (u_pixels.received[s] >= last) break;
      if ($realtime - taken_time > bound + pixel_period) begin
        stripe_outcome[picture][s] = NOT_ENDED;
        report($sformatf("liveness: stripe %0d has not ended picture %0d within %0.1f ns of its last word (%0d pixels and %0d lines then open, %0d shown since)",
                         s, picture, bound, untaken, lines, untaken - (last - u_pixels.received[s])));
        return;
      end
      @(posedge pixel_clk);
      if (pix_valid[s] === 1'b1 && pix_ready[s] === 1'b0) held++;
    end

    elapsed = untaken > 0 ? u_pixels.take_time[s] - taken_time : 0;
    stripe_elapsed[picture][s] = elapsed;
    stripe_outcome[picture][s] = elapsed > bound ? LATE : IN_TIME;
    if (elapsed > bound) report($sformatf("liveness: stripe %0d ended picture %0d %0.1f ns after its last word, the bound is %0.1f ns", s, picture, elapsed, bound));
    if (elapsed / bound > worst_share) worst_share = elapsed / bound;
  endtask

  // case

  function automatic bit file_exists(input string file);
    int handle = $fopen(file, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic string picture_text(input int p);
    logic [43:0] entries [$];
    logic [31:0] size = 'x;
    logic [31:0] format = 'x;
    for (int q = p; q >= 0 && $isunknown(size); q--) begin
      picture_entries(q, entries);
      foreach (entries[i]) begin
        if (entries[i][43:32] == 12'h020) size = entries[i][31:0];
        if (entries[i][43:32] == 12'h024) format = entries[i][31:0];
      end
    end
    return $sformatf("%0d x %0d, slice height %0d, %0d bpp, %0d bpc", size[10:0], size[26:16], format[10:0],
                     format[19:16], format[24] ? 10 : 8);
  endfunction

  task automatic load_case();
    logic [31:0] counters [SLICE_COUNT * COUNTERS];
    logic [31:0] outcomes [PICTURE_DEPTH * (SLICE_COUNT + 1)];
    string files [5] = '{"meta.hex", "regs.hex", "link.hex", "counters.hex", "pictures.hex"};
    int total = 0;

    foreach (files[i]) begin
      if (!file_exists({case_folder, "/", files[i]})) begin
        report($sformatf("%s/%s is missing", case_folder, files[i]));
        finish_run();
      end
    end
    for (int i = 0; i < 64; i++) meta[i] = 'x;
    $readmemh({case_folder, "/meta.hex"}, meta);
    if (meta[META_SLICES] !== SLICE_COUNT) report($sformatf("case %s is for %0d slices, the bench has %0d", case_name, meta[META_SLICES], SLICE_COUNT));
    register_count = int'(meta[META_REGISTERS]);
    $readmemh({case_folder, "/regs.hex"}, registers);
    pictures = int'(meta[META_PICTURES]);
    if (pictures > PICTURE_DEPTH) begin
      report($sformatf("case %s holds %0d pictures, more than the bench's %0d", case_name, pictures, PICTURE_DEPTH));
      finish_run();
    end
    for (int p = 0; p < pictures; p++) begin
      picture_register_start[p] = total;
      picture_register_count[p] = int'(meta[META_PICTURE_REGISTERS + p]);
      total += picture_register_count[p];
    end
    if (total > 0) begin
      if (!file_exists({case_folder, "/regs_pictures.hex"})) report($sformatf("%s/regs_pictures.hex is missing", case_folder));
      else $readmemh({case_folder, "/regs_pictures.hex"}, picture_registers);
    end

    $readmemh({case_folder, "/counters.hex"}, counters);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < COUNTERS; k++) model_counters[s][k] = counters[COUNTERS * s + k];
    end

    u_link.load({case_folder, "/link.hex"}, int'(meta[META_WORDS]));
    for (int s = 0; s < SLICE_COUNT; s++) u_pixels.load_stripe($sformatf("%s/expect_%0d.hex", case_folder, s), s, int'(meta[META_PIXELS]));

    for (int i = 0; i < PICTURE_DEPTH * (SLICE_COUNT + 1); i++) outcomes[i] = 'x;
    $readmemh({case_folder, "/pictures.hex"}, outcomes);
    for (int p = 0; p < pictures; p++) begin
      first_word[p] = u_link.picture_start(p);
      last_word[p] = u_link.picture_start(p + 1) - 1;
      picture_interrupts[p] = outcomes[(SLICE_COUNT + 1) * p];
      if ($isunknown(picture_interrupts[p])) report($sformatf("%s/pictures.hex has no line for picture %0d", case_folder, p));
      else if ((picture_interrupts[p] & IRQ_FRAMING) != 0) report($sformatf("picture %0d of case %s has a length error, which the bound leaves out", p, case_name));
      for (int s = 0; s < SLICE_COUNT; s++) stripe_outcome[p][s] = UNCHECKED;
    end
    $display("case %s: %0d link words, %0d pixels a stripe, %0d pictures", case_name, meta[META_WORDS], meta[META_PIXELS], pictures);
  endtask

  function automatic void picture_entries(input int picture, output logic [43:0] entries [$]);
    entries.delete();
    if (picture == 0) begin
      for (int i = 0; i < register_count; i++) entries.push_back(registers[i]);
    end else begin
      for (int i = 0; i < picture_register_count[picture]; i++) entries.push_back(picture_registers[picture_register_start[picture] + i]);
    end
  endfunction

  task automatic apply_set(input int picture);
    logic [43:0] entries [$];
    picture_entries(picture, entries);
    foreach (entries[i]) u_registers.write(entries[i][43:32], entries[i][31:0]);
  endtask

  // a picture with no writes of its own takes the set of the one before
  function automatic bit same_set(input int picture);
    return picture > 0 && picture_register_count[picture] == 0;
  endfunction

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
        repeat (16) @(posedge core_clk);
        #1 core_rst_n = 1;
      end
      begin
        repeat (16) @(posedge pixel_clk);
        #1 pixel_rst_n = 1;
      end
      begin
        repeat (4) @(posedge tck);
        @(negedge tck);
        #1 trst_n = 1;
      end
    join
    repeat (4) @(posedge core_clk);
    u_tap.active = 1;
  endtask

  // sending

  function automatic bit shown_through(input int picture);
    int copy = u_pixels.latest_copy(picture);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (u_pixels.received[s] < u_pixels.copy_start[copy] + u_pixels.copy_count[copy]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_shown();
    while (!u_pixels.done()) @(posedge core_clk);
  endtask

  // The next picture's link_first is offered right behind this picture's last
  // word, and the link then pauses, so this picture's last lines must leave
  // with nothing of the next picture's lines decoded.
  task automatic pause_after_first(input int picture);
    int      next = picture + 1;
    int      copy = u_pixels.latest_copy(picture);
    bit      ahead = !shown_through(picture);
    bit      pass = 1;
    longint  gap;
    string   stripes = "";

    pauses++;
    gap = u_link.take_cycle[first_word[next]] - u_link.take_cycle[last_word[picture]];
    $display("%0t: picture %0d's link_first taken %0d %s after picture %0d's last word, the link pauses for %0d cycles",
             $realtime, next, gap, gap == 1 ? "cycle" : "cycles", picture, PAUSE_CYCLES);
    if (!ahead) report($sformatf("every stripe had shown picture %0d before picture %0d's link_first was taken", picture, next));
    pausing = 1;
    repeat (PAUSE_CYCLES) @(posedge core_clk);
    pausing = 0;

    for (int s = 0; s < SLICE_COUNT; s++) begin
      int last = u_pixels.copy_start[copy] + u_pixels.copy_count[copy];
      int width = u_pixels.copy_width[copy];
      int shown = u_pixels.received[s] - u_pixels.copy_start[copy];
      if (u_pixels.received[s] < last) begin
        pass = 0;
        report($sformatf("stripe %0d showed %0d of the %0d lines of picture %0d in a pause of %0d cycles after picture %0d's link_first",
                         s, shown / width, u_pixels.copy_count[copy] / width, picture, PAUSE_CYCLES, next));
      end
      stripes = {stripes, $sformatf(", stripe %0d %0d of %0d lines", s, (shown < 0 ? 0 : shown) / width, u_pixels.copy_count[copy] / width)};
    end
    pass &= ahead;
    if (pass) pauses_passed++;
    $display("pause after picture %0d's link_first: %s (picture %0d, %s%s)", next, pass ? "pass" : "fail", picture, picture_text(picture), stripes);
  endtask

  // In the pairs run a picture with the set of the one before follows it at
  // once with a pause after its link_first. Otherwise every picture waits until
  // the pictures before it have been shown.
  task automatic send_case();
    int p = 0;
    while (p < pictures) begin
      int next_word;
      if (p > 0) begin
        wait_shown();
        apply_set(p);
      end
      u_pixels.append_picture(p);
      next_word = first_word[p];
      while (pairs && p + 1 < pictures && same_set(p + 1)) begin
        u_pixels.append_picture(p + 1);
        u_link.send(next_word, first_word[p + 1]);
        pause_after_first(p);
        next_word = first_word[p + 1] + 1;
        p++;
      end
      u_link.send(next_word, last_word[p]);
      p++;
    end
    wait_shown();
  endtask

  // results

  task automatic check_counters();
    string names [COUNTERS] = '{"pixels", "decode cycles", "waits", "lines", "errors", "concealed lines", "overruns"};
    logic [31:0] value [COUNTERS];
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < COUNTERS; k++) u_registers.read(12'h100 + 12'(32 * s) + 12'(4 * k), value[k]);
      $display("slice %0d counters: pixels %0d cycles %0d waits %0d lines %0d errors %0d concealed lines %0d overruns %0d",
               s, value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
      foreach (names[k]) begin
        if (k == COUNTER_CYCLES || k == COUNTER_WAITS) continue;
        if (value[k] !== model_counters[s][k]) report($sformatf("slice %0d %s counter is %0d, the model gives %0d", s, names[k], value[k], model_counters[s][k]));
      end
      if (value[COUNTER_WAITS] > value[COUNTER_CYCLES]) report($sformatf("slice %0d waits %0d exceed its decode cycles %0d", s, value[COUNTER_WAITS], value[COUNTER_CYCLES]));
    end
  endtask

  task automatic check_status();
    logic [31:0] value;
    logic [31:0] expected = 0;
    for (int p = 0; p < pictures; p++) expected |= picture_interrupts[p];
    u_registers.read(IRQ_STATUS, value);
    if ((value & IRQ_ALL) !== expected) report($sformatf("IRQ_STATUS is 0x%08h after the case, the pictures raise 0x%08h", value, expected));
    u_registers.read(STATUS, value);
    if ((value & STATUS_BUSY) != 0) report($sformatf("STATUS is 0x%08h with every picture shown, BUSY is set", value));
  endtask

  // run

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    if (test_name == "border_failures") begin
      if (!$value$plusargs("case=%s", case_name)) case_name = "border_failures/slice_5";
    end else if (test_name == "last_lines") begin
      case_name = "last_lines";
      pairs = 1;
    end else begin
      report($sformatf("test %s is unknown", test_name));
      finish_run();
    end
    case_folder = {"tests/cases/", case_name};
    $display("test %s, case %s", test_name, case_name);

    start_bench();
    load_case();
    apply_set(0);
    send_case();
    repeat (20) @(posedge core_clk);
    check_counters();
    check_status();
    finish_run();
  end

endmodule
