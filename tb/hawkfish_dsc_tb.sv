`timescale 1ns/1ps

module hawkfish_dsc_tb;

  localparam int SLICE_COUNT = 3;
  localparam int DEPTH = 65536;
  localparam int REGISTER_DEPTH = 1024;
  localparam longint WINDOW_DEPTH = 262144;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] CTRL = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] IRQ_STATUS = 12'h018;
  localparam logic [11:0] IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] PICTURE = 12'h020;
  localparam logic [11:0] SLICE = 12'h024;
  localparam logic [11:0] RATE_QP = 12'h028;
  localparam logic [11:0] RATE_LOW = 12'h02C;
  localparam logic [11:0] RATE_HIGH = 12'h030;
  localparam logic [11:0] RATE_PANIC = 12'h034;

  localparam int COUNTER_PIXELS = 0;
  localparam int COUNTER_CYCLES = 1;
  localparam int COUNTER_WAITS = 2;
  localparam int COUNTER_LINES = 3;
  localparam int COUNTER_ERRORS = 4;
  localparam int COUNTER_CONCEAL = 5;
  localparam int COUNTER_OVERRUNS = 6;
  localparam int COUNTERS = 7;

  localparam longint FULL_RATE = 1000;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_APPLY = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;

  localparam logic [31:0] IRQ_PICTURE_DONE = 32'h1;
  localparam logic [31:0] IRQ_CHUNK_ERROR = 32'h2;
  localparam logic [31:0] IRQ_FRAMING = 32'h4;
  localparam logic [31:0] IRQ_STRAY = 32'h8;
  localparam logic [31:0] IRQ_OVERRUN = 32'h10;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_ARMED = 32'h2;
  localparam logic [31:0] STATUS_STRAY = 32'h4;
  localparam logic [31:0] STATUS_OVERRUN = 32'h10;

  localparam logic [3:0] TAP_IDCODE = 4'h1;
  localparam logic [3:0] TAP_MBIST_CTRL = 4'h4;
  localparam logic [3:0] TAP_MBIST_STAT = 4'h5;
  localparam logic [3:0] TAP_MBIST_SIG = 4'h6;
  localparam logic [3:0] TAP_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h0D5C1001;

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
  localparam int META_PICTURE_REGISTERS = 12;

  localparam int HOLD_FOR_COUNTER = 1;
  localparam int HOLD_FOR_TIME = 2;
  localparam int HOLD_SWEEP = 3;
  localparam int HOLD_BACK_TO_BACK = 4;
  localparam int MARK_RESET = 5;
  localparam int PICTURE_DEPTH = 64;

  // clocks and resets

  real core_period = 8.0;
  real pixel_period = 11.111;
  real tck_period = 40.0;

  // the drivers run on core_clk and pixel_clk, which reach the block on its
  // scan clocks in test mode while its own clock ports stay low
  logic core_clk = 0;
  logic pixel_clk = 0;
  logic tck = 0;
  logic core_clk_port = 0;
  logic pixel_clk_port = 0;
  bit   scan_clocks = 0;
  bit   clocks_stopped = 0;
  logic core_rst_n = 0;
  logic pixel_rst_n = 0;
  logic trst_n = 0;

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
  logic                      test_mode = 0;
  logic                      scan_enable = 0;
  logic [15:0]               scan_in = '0;
  logic [15:0]               scan_out;
  logic                      scan_clk_0 = 0;
  logic                      scan_clk_1 = 0;
  logic                      scan_clk_2 = 0;
  logic                      scan_clk_3 = 0;
  logic                      tms;
  logic                      tdi;
  logic                      tdo;

  // SLICE_COUNT stays at its default of 3, which every run reads back from CONFIG
  hawkfish_dsc dut (
    .core_clk(core_clk_port),
    .core_rst_n(core_rst_n),
    .pixel_clk(pixel_clk_port),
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
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clk_0(scan_clk_0),
    .scan_clk_1(scan_clk_1),
    .scan_clk_2(scan_clk_2),
    .scan_clk_3(scan_clk_3),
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
  logic [31:0] meta [64];
  logic [43:0] registers [REGISTER_DEPTH];
  int          register_count;
  logic [43:0] picture_registers [REGISTER_DEPTH];
  int          picture_register_start [64];
  int          picture_register_count [64];
  bit          has_picture_registers;
  logic [31:0] model_counters [SLICE_COUNT][COUNTERS];
  bit          has_model_counters;

  // per picture of the case: its first and last link word, the interrupts
  // that it raises and the overruns of each slice
  int          case_pictures;
  int          picture_first_word [PICTURE_DEPTH];
  int          picture_last_word [PICTURE_DEPTH];
  logic [31:0] picture_interrupts [PICTURE_DEPTH];
  int          picture_overruns [PICTURE_DEPTH][SLICE_COUNT];

  typedef struct {
    int          kind;
    int          stripe;
    int          word;
    logic [31:0] count;
    int          cycles;
  } hold_t;

  hold_t       holds [$];
  logic [31:0] signature;

  int          errors = 0;
  int          printed = 0;
  int          liveness_checked = 0;
  int          liveness_exempt = 0;
  real         liveness_worst = 0;
  string       liveness_worst_text = "none";
  longint      core_cycles = 0;
  realtime     first_edge_time = -1;
  realtime     watchdog_ns = 2_000_000;
  realtime     stall_limit_ns = 200_000;
  bit          started = 0;

  function automatic void report(input string message);
    errors++;
    if (printed < 20) $display("error: %0t: %s", $realtime, message);
    printed++;
  endfunction

  function automatic int total_errors();
    return errors + u_link.errors + u_registers.errors + u_pixels.errors + u_tap.errors;
  endfunction

  task automatic finish_run();
    #1;
    if (liveness_checked > 0) begin
      $display("liveness: %0d picture stripes checked, %0d pictures left out, largest share of the bound %0.3f (%s)",
               liveness_checked, liveness_exempt, liveness_worst, liveness_worst_text);
      $display("FIGURE liveness_bound_permille %0d", longint'($ceil(1000.0 * liveness_worst)));
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    core_cycles++;
    if (first_edge_time < 0) first_edge_time = $realtime;
  end

  always @(posedge core_clk) begin
    if (started && !test_mode && scan_out !== '0) report($sformatf("scan_out is %h outside test mode", scan_out));
  end

  initial begin
    do #10_000; while ($realtime < watchdog_ns);
    report($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // liveness

  // Every picture that the link frames correctly must end on each stripe
  // within the specification's bound, counted from the core cycle in which its
  // last word is taken. A picture with a length error, or with a core or pixel
  // reset between its link_first and its end, is left out.
  localparam longint LIVENESS_CYCLES = 2048;
  localparam longint LIVENESS_LINE_CYCLES = 64;
  localparam longint LIVENESS_LINE_PIXEL_CYCLES = 8;

  int      reset_events = 0;
  int      picture_reset_stamp [PICTURE_DEPTH];

  always @(negedge core_rst_n or negedge pixel_rst_n) reset_events++;

  initial begin
    forever begin
      @(u_link.word_taken);
      liveness_word(u_link.taken_index, u_link.edge_time);
    end
  end

  task automatic liveness_word(input int index, input realtime taken_time);
    if (index < 0) return;
    for (int p = 0; p < case_pictures; p++) begin
      if (index == picture_first_word[p]) picture_reset_stamp[p] = reset_events;
      if (index != picture_last_word[p]) continue;
      if ((picture_interrupts[p] & IRQ_FRAMING) != 0 || picture_reset_stamp[p] != reset_events) begin
        liveness_exempt++;
        continue;
      end
      fork
        automatic int picture = p;
        liveness_picture(picture, taken_time);
      join_none
    end
  endtask

  task automatic liveness_picture(input int picture, input realtime taken_time);
    int copy = u_pixels.latest_copy(picture);
    if (copy < 0) return;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      fork
        automatic int stripe = s;
        liveness_stripe(picture, copy, stripe, taken_time, reset_events);
      join_none
    end
  endtask

  task automatic liveness_stripe(input int picture, input int copy, input int s, input realtime taken_time, input int stamp);
    int      last = u_pixels.copy_start[copy] + u_pixels.copy_count[copy];
    int      untaken = last - u_pixels.received[s];
    int      lines = 0;
    longint  held = 0;
    realtime pixel_ns = scan_clocks ? core_period : pixel_period;
    realtime bound;
    realtime elapsed;
    real     share;

    if (untaken <= 0) begin
      liveness_checked++;
      return;
    end

    // lines still open up to the picture's end, earlier pictures' included
    for (int k = 0; k <= copy; k++) begin
      int start = u_pixels.copy_start[k];
      int stop = start + u_pixels.copy_count[k];
      if (stop <= u_pixels.received[s]) continue;
      if (start < u_pixels.received[s]) start = u_pixels.received[s];
      lines += (stop - start + u_pixels.copy_width[k] - 1) / u_pixels.copy_width[k];
    end

    forever begin
      bound = real'(LIVENESS_CYCLES + LIVENESS_LINE_CYCLES * lines) * core_period
            + real'(longint'(untaken) + LIVENESS_LINE_PIXEL_CYCLES * lines + held) * pixel_ns;
      if (reset_events != stamp) begin
        liveness_exempt++;
        return;
      end
      if (u_pixels.received[s] >= last) break;
      if ($realtime - taken_time > bound + pixel_ns) begin
        report($sformatf("liveness: stripe %0d has not ended picture %0d within %0.1f ns of its last word (%0d pixels and %0d lines then open, %0d held cycles)", s, picture, bound, untaken, lines, held));
        return;
      end
      @(posedge pixel_clk);
      if (pix_valid[s] === 1'b1 && pix_ready[s] === 1'b0) held++;
    end
    elapsed = u_pixels.take_time[s] - taken_time;
    share = elapsed / bound;
    liveness_checked++;
    if (elapsed > bound) report($sformatf("liveness: stripe %0d ended picture %0d %0.1f ns after its last word, the bound is %0.1f ns", s, picture, elapsed, bound));
    if (share > liveness_worst) begin
      liveness_worst = share;
      liveness_worst_text = $sformatf("picture %0d of case %s, stripe %0d: %0.1f of %0.1f ns, %0d pixels and %0d lines open, %0d held cycles",
                                      picture, case_folder, s, elapsed, bound, untaken, lines, held);
    end
  endtask

  // case files

  function automatic string case_file(input string name);
    return {case_folder, "/", name};
  endfunction

  function automatic bit file_exists(input string file);
    int handle = $fopen(file, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    logic [43:0] buffer [REGISTER_DEPTH];
    logic [31:0] counter_buffer [SLICE_COUNT * COUNTERS];
    int total;

    case_folder = {"tests/cases/", name};
    if (!file_exists(case_file("meta.hex"))) begin
      report($sformatf("%s is missing", case_file("meta.hex")));
      finish_run();
    end
    for (int i = 0; i < 64; i++) meta[i] = 'x;
    $readmemh(case_file("meta.hex"), meta);
    if (meta[META_SLICES] !== SLICE_COUNT) report($sformatf("case %s is for %0d slices, the bench has %0d", name, meta[META_SLICES], SLICE_COUNT));

    register_count = int'(meta[META_REGISTERS]);
    for (int i = 0; i < REGISTER_DEPTH; i++) registers[i] = 'x;
    if (register_count > 0) $readmemh(case_file("regs.hex"), registers);

    has_picture_registers = file_exists(case_file("regs_pictures.hex"));
    if (has_picture_registers) begin
      $readmemh(case_file("regs_pictures.hex"), picture_registers);
      total = 0;
      for (int p = 0; p < int'(meta[META_PICTURES]); p++) begin
        picture_register_start[p] = total;
        picture_register_count[p] = int'(meta[META_PICTURE_REGISTERS + p]);
        total += picture_register_count[p];
      end
    end

    has_model_counters = file_exists(case_file("counters.hex"));
    if (has_model_counters) begin
      $readmemh(case_file("counters.hex"), counter_buffer);
      for (int s = 0; s < SLICE_COUNT; s++) begin
        for (int k = 0; k < COUNTERS; k++) model_counters[s][k] = counter_buffer[COUNTERS * s + k];
      end
    end

    load_holds();
    if (int'(meta[META_WORDS]) > 0) u_link.load(case_file("link.hex"), int'(meta[META_WORDS]));
    u_pixels.generation++;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (int'(meta[META_PIXELS]) > 0) u_pixels.load_stripe(case_file($sformatf("expect_%0d.hex", s)), s, int'(meta[META_PIXELS]));
    end
    load_pictures();
    $display("case %s: %0d link words, %0d pixels a stripe, W %0d H %0d C %0d, slice height %0d, %0d bpp, %0d bpc, %0d pictures",
             name, meta[META_WORDS], meta[META_PIXELS], meta[META_WIDTH], meta[META_HEIGHT], meta[META_CHUNK],
             meta[META_SLICE_HEIGHT], meta[META_BPP], meta[META_BPC], meta[META_PICTURES]);
  endtask

  // link holds, in link order
  task automatic load_holds();
    logic [95:0] buffer [64];
    holds.delete();
    if (!file_exists(case_file("holds.hex"))) return;
    for (int i = 0; i < 64; i++) buffer[i] = '1;
    $readmemh(case_file("holds.hex"), buffer);
    for (int i = 0; i < 64 && buffer[i][95:92] != 4'hF; i++) begin
      hold_t hold;
      hold.kind = int'(buffer[i][95:92]);
      hold.stripe = int'(buffer[i][91:88]);
      hold.word = int'(buffer[i][87:64]);
      hold.count = buffer[i][63:32];
      hold.cycles = int'(buffer[i][31:0]);
      holds.push_back(hold);
    end
  endtask

  // picture outcomes, one line of interrupts and then one of overruns a slice
  task automatic load_pictures();
    logic [31:0] buffer [PICTURE_DEPTH * (SLICE_COUNT + 1)];
    case_pictures = int'(meta[META_PICTURES]);
    if (case_pictures > PICTURE_DEPTH) begin
      report($sformatf("case holds %0d pictures, more than the bench's %0d", case_pictures, PICTURE_DEPTH));
      case_pictures = PICTURE_DEPTH;
    end
    for (int i = 0; i < PICTURE_DEPTH * (SLICE_COUNT + 1); i++) buffer[i] = 'x;
    if (case_pictures > 0) begin
      if (!file_exists(case_file("pictures.hex"))) report($sformatf("%s is missing", case_file("pictures.hex")));
      else $readmemh(case_file("pictures.hex"), buffer);
    end
    for (int p = 0; p < case_pictures; p++) begin
      picture_first_word[p] = u_link.picture_start(p);
      picture_last_word[p] = u_link.picture_start(p + 1) - 1;
      picture_interrupts[p] = buffer[(SLICE_COUNT + 1) * p];
      if ($isunknown(picture_interrupts[p])) report($sformatf("%s has no line for picture %0d", case_file("pictures.hex"), p));
      for (int s = 0; s < SLICE_COUNT; s++) picture_overruns[p][s] = int'(buffer[(SLICE_COUNT + 1) * p + 1 + s]);
    end
  endtask

  function automatic logic [31:0] case_interrupts();
    logic [31:0] value = 0;
    for (int p = 0; p < case_pictures; p++) value |= picture_interrupts[p];
    return value;
  endfunction

  // resets

  function automatic realtime core_reset_ns();
    return 8 * core_period;
  endfunction

  function automatic realtime pixel_reset_ns();
    return 8 * pixel_period;
  endfunction

  function automatic realtime tap_reset_ns();
    return 2 * tck_period;
  endfunction

  // resets start asserted and are released after their minimum length, or twice that
  task automatic start_bench(input bit minimum);
    int scale = minimum ? 1 : 2;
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
        repeat (8 * scale) @(posedge core_clk);
        #1 core_rst_n = 1;
      end
      begin
        repeat (8 * scale) @(posedge pixel_clk);
        #1 pixel_rst_n = 1;
      end
      begin
        repeat (2 * scale) @(posedge tck);
        @(negedge tck);
        #1 trst_n = 1;
      end
    join
    repeat (4) @(posedge core_clk);
    started = 1;
    u_tap.active = 1;
    check_slice_count();
  endtask

  task automatic check_slice_count();
    u_registers.expect_read(CONFIG, 32'(SLICE_COUNT), 32'h0000_000F, "CONFIG.SLICE_COUNT");
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 0;
    #(core_reset_ns());
    core_rst_n = 1;
  endtask

  task automatic pulse_pixel_reset();
    pixel_rst_n = 0;
    #(pixel_reset_ns());
    pixel_rst_n = 1;
  endtask

  task automatic pulse_tap_reset();
    trst_n = 0;
    #(tap_reset_ns());
    trst_n = 1;
  endtask

  // register helpers

  function automatic logic [11:0] counter_address(input int s, input int k);
    return 12'h100 + 12'(32 * s) + 12'(4 * k);
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    u_registers.write(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_registers.read(address, data);
  endtask

  task automatic apply_case_registers();
    for (int i = 0; i < register_count; i++) u_registers.write(registers[i][43:32], registers[i][31:0]);
  endtask

  // the writes that set up a picture: regs.hex for picture 0, its group in
  // regs_pictures.hex for a later one
  task automatic picture_entries(input int picture, output logic [43:0] entries [$]);
    entries.delete();
    if (picture == 0 || !has_picture_registers) begin
      for (int i = 0; i < register_count; i++) entries.push_back(registers[i]);
    end else begin
      for (int i = 0; i < picture_register_count[picture]; i++) entries.push_back(picture_registers[picture_register_start[picture] + i]);
    end
  endtask

  task automatic apply_picture_registers(input int picture);
    logic [43:0] entries [$];
    picture_entries(picture, entries);
    foreach (entries[i]) u_registers.write(entries[i][43:32], entries[i][31:0]);
  endtask

  // the writes of the set that a picture takes, for a picture sent out of turn
  task automatic apply_picture_set(input int picture);
    int source = picture;
    while (source > 0 && has_picture_registers && picture_register_count[source] == 0) source--;
    apply_picture_registers(source);
  endtask

  // the same writes without CTRL, so nothing is armed
  task automatic stage_picture_registers(input int picture);
    logic [43:0] entries [$];
    picture_entries(picture, entries);
    foreach (entries[i]) begin
      if (entries[i][43:32] != CTRL) u_registers.write(entries[i][43:32], entries[i][31:0]);
    end
  endtask

  task automatic read_counters(output logic [31:0] values [SLICE_COUNT][COUNTERS]);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < COUNTERS; k++) u_registers.read(counter_address(s, k), values[s][k]);
    end
  endtask

  task automatic show_counters(input logic [31:0] values [SLICE_COUNT][COUNTERS]);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      $display("slice %0d counters: pixels %0d cycles %0d waits %0d lines %0d errors %0d concealed lines %0d overruns %0d",
               s, values[s][0], values[s][1], values[s][2], values[s][3], values[s][4], values[s][5], values[s][6]);
    end
  endtask

  // cycles and waits only for consistency, since the model is not cycle-true
  task automatic check_model_counters(input logic [31:0] values [SLICE_COUNT][COUNTERS]);
    string names [COUNTERS] = '{"pixels", "decode cycles", "waits", "lines", "errors", "concealed lines", "overruns"};
    if (!has_model_counters) begin
      report($sformatf("%s is missing", case_file("counters.hex")));
      return;
    end
    for (int s = 0; s < SLICE_COUNT; s++) begin
      foreach (names[k]) begin
        if (k == COUNTER_CYCLES || k == COUNTER_WAITS) continue;
        if (values[s][k] !== model_counters[s][k]) report($sformatf("slice %0d %s counter is %0d, the model gives %0d", s, names[k], values[s][k], model_counters[s][k]));
      end
      check_counter_consistency(s, values[s]);
    end
  endtask

  // concealed pixels count without a decode cycle, so the bound skips slices with concealment
  task automatic check_counter_consistency(input int s, input logic [31:0] value [COUNTERS]);
    if (value[COUNTER_WAITS] > value[COUNTER_CYCLES]) report($sformatf("slice %0d waits %0d exceed its decode cycles %0d", s, value[COUNTER_WAITS], value[COUNTER_CYCLES]));
    else if (value[COUNTER_ERRORS] == 0 && value[COUNTER_CONCEAL] == 0 && value[COUNTER_PIXELS] > value[COUNTER_CYCLES] - value[COUNTER_WAITS])
      report($sformatf("slice %0d reconstructed %0d pixels in %0d decode cycles less %0d waits", s, value[COUNTER_PIXELS], value[COUNTER_CYCLES], value[COUNTER_WAITS]));
  endtask

  // pixels per 1000 decode cycles less waits, over slices first to last
  function automatic longint decode_rate(input logic [31:0] values [SLICE_COUNT][COUNTERS], input int first, input int last);
    longint pixels = 0;
    longint cycles = 0;
    for (int s = first; s <= last; s++) begin
      pixels += longint'(values[s][COUNTER_PIXELS]);
      cycles += longint'(values[s][COUNTER_CYCLES]) - longint'(values[s][COUNTER_WAITS]);
    end
    if (cycles <= 0) begin
      report($sformatf("the decode cycle counters of slices %0d to %0d show no decoding", first, last));
      return 0;
    end
    return (1000 * pixels) / cycles;
  endfunction

  task automatic check_own_counters(input logic [31:0] values [SLICE_COUNT][COUNTERS]);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (values[s][COUNTER_PIXELS] !== 32'(u_pixels.pixels[s])) report($sformatf("slice %0d pixel counter is %0d, stripe %0d delivered %0d", s, values[s][COUNTER_PIXELS], s, u_pixels.pixels[s]));
      if (values[s][COUNTER_LINES] !== 32'(u_pixels.lines[s])) report($sformatf("slice %0d line counter is %0d, stripe %0d delivered %0d lines", s, values[s][COUNTER_LINES], s, u_pixels.lines[s]));
      check_counter_consistency(s, values[s]);
    end
  endtask

  // waiting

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
        report($sformatf("%s: no pixel for %0.0f ns, %0d pixels still missing (stripes at %0d %0d %0d %0d of %0d %0d %0d %0d)",
                         what, stall_limit_ns, last_missing,
                         u_pixels.received[0], u_pixels.received[1], u_pixels.received[2], u_pixels.received[3],
                         u_pixels.expected_count[0], u_pixels.expected_count[1], u_pixels.expected_count[2], u_pixels.expected_count[3]));
        finish_run();
      end
      if (total_errors() > 50) begin
        report("too many errors");
        finish_run();
      end
    end
  endtask

  task automatic wait_stripe(input int s, input int count);
    realtime start = $realtime;
    while (u_pixels.received[s] < count) begin
      @(posedge pixel_clk);
      if ($realtime - start > stall_limit_ns) begin
        report($sformatf("stripe %0d did not reach pixel %0d", s, count));
        finish_run();
      end
    end
  endtask

  // sending

  task automatic send_case();
    if (!has_picture_registers) begin
      send_range(0, u_link.word_count - 1);
      return;
    end
    for (int p = 0; p < int'(meta[META_PICTURES]); p++) begin
      if (p > 0) apply_picture_registers(p);
      send_range(u_link.picture_start(p), u_link.picture_start(p + 1) - 1);
    end
  endtask

  task automatic send_range(input int first, input int last);
    int next = first;
    foreach (holds[i]) begin
      if (holds[i].kind == HOLD_SWEEP || holds[i].kind == MARK_RESET || holds[i].word < next || holds[i].word > last) continue;
      if (holds[i].word > next) u_link.send(next, holds[i].word - 1);
      if (holds[i].kind == HOLD_BACK_TO_BACK) send_back_to_back(holds[i].word);
      else hold_link(holds[i]);
      next = holds[i].word;
    end
    if (next <= last) u_link.send(next, last);
  endtask

  // A picture's last word and the next picture's link_first go in consecutive
  // cycles, and the words behind that link_first must wait for PICTURE_DONE.
  // The last word waits until the pictures before have been shown, so that
  // PICTURE_DONE can only come from its own picture.
  task automatic send_back_to_back(input int word);
    int copy = u_pixels.latest_copy(u_link.picture_of(word));
    int shown = copy < 0 ? 0 : u_pixels.copy_start[copy];
    realtime start = $realtime;
    bit reached;
    do begin
      @(posedge core_clk);
      reached = 1;
      for (int s = 0; s < SLICE_COUNT; s++) reached &= u_pixels.received[s] >= shown;
    end while (!reached && $realtime - start < stall_limit_ns);
    write_register(IRQ_STATUS, IRQ_PICTURE_DONE);
    write_register(IRQ_ENABLE, IRQ_PICTURE_DONE);
    u_link.no_gap_from = word;
    u_link.no_gap_to = word + 1;
    fork
      begin
        realtime wait_start = $realtime;
        while (u_link.taken_index < word + 1 && $realtime - wait_start < stall_limit_ns) @(posedge core_clk);
        #1;
        if (u_link.take_cycle[word + 1] != u_link.take_cycle[word] + 1)
          report($sformatf("link_first word %0d taken %0d cycles after word %0d, the last of the picture before it", word + 1, u_link.take_cycle[word + 1] - u_link.take_cycle[word], word));
        u_link.no_gap_from = -1;
        u_link.no_gap_to = -1;
      end
      check_held_link_first(word + 1);
    join_none
  endtask

  // link_first after a rollback at the picture end
  task automatic check_held_link_first(input int first);
    longint done_cycle;
    realtime start = $realtime;
    while (cfg_irq !== 1'b1 && $realtime - start < stall_limit_ns) begin
      @(posedge core_clk);
      #1;
    end
    done_cycle = u_link.cycle;
    while (u_link.taken_index < first + 2 && $realtime - start < stall_limit_ns) @(posedge core_clk);
    write_register(IRQ_ENABLE, IRQ_ALL);
    $display("%0t: link_first word %0d taken in cycle %0d, PICTURE_DONE in cycle %0d, the second word behind it in cycle %0d",
             $realtime, first, u_link.take_cycle[first], done_cycle, u_link.take_cycle[first + 2]);
    if (cfg_irq !== 1'b1) report($sformatf("no PICTURE_DONE after the rollback at the end of the picture before word %0d", first));
    else if (u_link.take_cycle[first + 2] < done_cycle) report($sformatf("word %0d taken in cycle %0d, before PICTURE_DONE of the previous picture in cycle %0d", first + 2, u_link.take_cycle[first + 2], done_cycle));
  endtask

  // link held before a word
  task automatic hold_link(input hold_t hold);
    logic [31:0] value;
    realtime start = $realtime;
    int picture = u_link.picture_of(hold.word);

    if (hold.kind == HOLD_FOR_COUNTER) begin
      do begin
        read_register(counter_address(hold.stripe, COUNTER_PIXELS), value);
        if ($realtime - start > stall_limit_ns) begin
          report($sformatf("link held before word %0d: slice %0d wrote %0d pixels, not the %0d that its words allow", hold.word, hold.stripe, value, hold.count));
          return;
        end
      end while (value < hold.count);
      $display("%0t: link held before word %0d until slice %0d had written %0d pixels", $realtime, hold.word, hold.stripe, value);
      // a picture's last word may carry an error that rolls back pixels, and
      // the next picture's words must then wait behind its link_first word
      // until PICTURE_DONE
      if (hold.word + 3 < u_link.word_count && u_link.picture_start(picture + 1) == hold.word + 1) begin
        write_register(IRQ_STATUS, IRQ_ALL);
        write_register(IRQ_ENABLE, IRQ_PICTURE_DONE);
        fork
          check_held_link_first(hold.word + 1);
        join_none
      end
    end else if (hold.kind == HOLD_FOR_TIME) begin
      repeat (hold.cycles) @(posedge core_clk);
      $display("%0t: link held %0d cycles before word %0d, stripe %0d showed %0d pixels, %0d allowed", $realtime, hold.cycles, hold.word, hold.stripe, u_pixels.received[hold.stripe], hold.count);
      if (u_pixels.received[hold.stripe] > int'(hold.count)) report($sformatf("stripe %0d showed %0d pixels before word %0d arrived, the words before it commit %0d", hold.stripe, u_pixels.received[hold.stripe], hold.word, hold.count));
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (s != hold.stripe && u_pixels.received[s] < u_pixels.picture_start(s, picture + 1)) report($sformatf("stripe %0d showed %0d of the %0d pixels of its verified picture during a pause of the link", s, u_pixels.received[s], u_pixels.picture_start(s, picture + 1)));
      end
    end else begin
      report($sformatf("hold of kind %0d is unknown", hold.kind));
    end
  endtask

  task automatic send_picture(input int picture);
    u_pixels.append_picture(picture);
    u_link.send(u_link.picture_start(picture), u_link.picture_start(picture + 1) - 1);
  endtask

  // case runs

  task automatic check_interrupts(input logic [31:0] required, input logic [31:0] forbidden);
    logic [31:0] value;
    read_register(IRQ_STATUS, value);
    if ((value & required) != required) report($sformatf("IRQ_STATUS is 0x%08h, bits 0x%08h should be set", value, required));
    if ((value & forbidden) != 0) report($sformatf("IRQ_STATUS is 0x%08h, bits 0x%08h should be clear", value, forbidden));
    if (cfg_irq !== |(value & IRQ_ALL)) report($sformatf("cfg_irq is %b with IRQ_STATUS 0x%08h and every interrupt enabled", cfg_irq, value));

    // each set bit alone raises cfg_irq, and the clear ones together do not
    for (int b = 0; b < 5; b++) begin
      if (!value[b]) continue;
      write_register(IRQ_ENABLE, 32'h1 << b);
      @(posedge core_clk);
      if (cfg_irq !== 1'b1) report($sformatf("cfg_irq is %b with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%08h", cfg_irq, value, 32'h1 << b));
    end
    write_register(IRQ_ENABLE, IRQ_ALL & ~value);
    @(posedge core_clk);
    if (cfg_irq !== 1'b0) report($sformatf("cfg_irq is %b with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%08h", cfg_irq, value, IRQ_ALL & ~value));
    write_register(IRQ_ENABLE, IRQ_ALL);
    write_register(IRQ_STATUS, value);
    read_register(IRQ_STATUS, value);
    if ((value & IRQ_ALL) != 0) report($sformatf("IRQ_STATUS is 0x%08h after writing ones to clear it", value));
    @(posedge core_clk);
    if (cfg_irq !== 1'b0) report("cfg_irq stays high after IRQ_STATUS was cleared");
  endtask

  // The chunk_errors runs go on with the overruns case, after a CLEAR, so
  // that the counters again count from zero as the case's do.
  task automatic run_case(input string name);
    int seed;
    bit seeded = $value$plusargs("seed=%d", seed);

    if (seeded) void'($urandom(seed));
    watchdog_ns = 3_000_000;
    start_bench(0);
    play_case(name, seeded, seed);
    if (name == "chunk_errors") begin
      write_register(CTRL, CTRL_ENABLE | CTRL_CLEAR);
      play_case("overruns", seeded, seed);
      check_cleared_counters();
    end
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // STATUS.OVERRUN shows whether a slice of the last picture overran, until
  // the next picture starts
  task automatic check_status_overrun(input int picture);
    logic [31:0] value;
    read_register(STATUS, value);
    if (value[4] !== ((picture_interrupts[picture] & IRQ_OVERRUN) != 0))
      report($sformatf("STATUS is 0x%08h after picture %0d of case %s, which %s", value, picture, case_folder, (picture_interrupts[picture] & IRQ_OVERRUN) != 0 ? "overran" : "did not overrun"));
  endtask

  // CLEAR with nothing decoding leaves every counter at 0, overruns included
  task automatic check_cleared_counters();
    logic [31:0] values [SLICE_COUNT][COUNTERS];
    write_register(CTRL, CTRL_ENABLE | CTRL_CLEAR);
    read_counters(values);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (values[s][k] !== 32'h0) report($sformatf("slice %0d counter %0d reads %0d after CLEAR", s, k, values[s][k]));
      end
    end
  endtask

  task automatic play_case(input string name, input bit seeded, input int seed);
    logic [31:0] values [SLICE_COUNT][COUNTERS];
    logic [31:0] raised;

    load_case(name);
    if (seeded) begin
      u_pixels.hold_percent = 6;
      u_link.gap_percent = meta[META_FLAGS][0] ? 0 : 20;
      if (meta[META_FLAGS][0]) $display("seed %0d: pix_ready held at random", seed);
      else $display("seed %0d: pix_ready held and link_valid dropped at random", seed);
    end
    write_register(IRQ_ENABLE, IRQ_ALL);
    apply_case_registers();
    u_pixels.clear_counts();
    u_pixels.append_case();
    fork
      send_case();
      if (name == "formats") begin
        for (int s = 0; s < SLICE_COUNT; s++) begin
          fork
            automatic int stripe = s;
            hold_last_lines(stripe);
          join_none
        end
        wait fork;
      end
    join
    wait_pixels(name);
    repeat (20) @(posedge core_clk);
    read_counters(values);
    show_counters(values);
    check_model_counters(values);
    if (name == "flat_busy" && !seeded) check_slice_rates(values);
    if (!meta[META_FLAGS][1]) check_own_counters(values);
    raised = case_interrupts();
    check_interrupts(raised, IRQ_ALL & ~raised);
    check_status_overrun(case_pictures - 1);
    foreach (holds[i]) begin
      if (holds[i].kind == HOLD_SWEEP) sweep_rollback(holds[i]);
    end
  endtask

  // full rate on every slice
  task automatic check_slice_rates(input logic [31:0] values [SLICE_COUNT][COUNTERS]);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      longint rate = decode_rate(values, s, s);
      $display("FIGURE %s_slice_%0d_pixels_per_kcycle %0d", test_name, s, rate);
      if (rate < FULL_RATE) report($sformatf("slice %0d decoded %0d pixels per 1000 decode cycles less waits, below %0d", s, rate, FULL_RATE));
    end
    $display("FIGURE %s_pixels_per_kcycle %0d", test_name, decode_rate(values, 0, SLICE_COUNT - 1));
  endtask

  // stripe s holds the last line of every picture p with p mod SLICE_COUNT
  // equal to s until the slice has written line 0 of picture p + 1
  task automatic hold_last_lines(input int s);
    logic [31:0] value;
    for (int p = s; p < int'(meta[META_PICTURES]) - 1; p += SLICE_COUNT) begin
      int next_start = u_pixels.picture_start(s, p + 1);
      int last_line = next_start - u_pixels.line_width(s, p);
      int target = next_start + u_pixels.line_width(s, p + 1);
      realtime start;
      u_pixels.hold_from[s] = last_line;
      while (u_pixels.received[s] < last_line) @(posedge core_clk);
      start = $realtime;
      do begin
        read_register(counter_address(s, COUNTER_PIXELS), value);
        if ($realtime - start > stall_limit_ns) begin
          report($sformatf("slice %0d wrote %0d pixels while stripe %0d held the last line of picture %0d, line 0 of the next ends at %0d", s, value, s, p, target));
          break;
        end
      end while (value < 32'(target));
      $display("%0t: stripe %0d held its last line of picture %0d until slice %0d had written %0d pixels", $realtime, s, p, s, value);
      u_pixels.hold_from[s] = -1;
    end
  endtask

  // The first pass holds the error word until the slice has written the pixel
  // before the first rolled-back one, and two counter reads bound the cycle of
  // that write. The later passes delay the word to every cycle of that bound
  // and of a margin on each side, with a counter read presented beside it.
  task automatic sweep_rollback(input hold_t hold);
    int picture = u_link.picture_of(hold.word);
    int first = u_link.picture_start(picture);
    int last = u_link.picture_start(picture + 1) - 1;
    int gaps = u_link.gap_percent;
    int holds_percent = u_pixels.hold_percent;
    int early = 0;
    int late = 0;
    longint lower;
    longint upper;
    longint earliest;
    longint latest;
    logic [31:0] base;
    logic [31:0] value;
    logic [31:0] overruns [SLICE_COUNT];
    int passes = 0;

    // random holds would move the write from one pass to the next
    apply_picture_set(picture);
    u_link.gap_percent = 0;
    u_pixels.hold_percent = 0;
    for (int s = 0; s < SLICE_COUNT; s++) read_register(counter_address(s, COUNTER_OVERRUNS), overruns[s]);
    write_register(IRQ_STATUS, IRQ_ALL);

    // word held
    read_register(counter_address(hold.stripe, COUNTER_PIXELS), base);
    u_pixels.append_picture(picture);
    u_link.send(first, hold.word - 1);
    upper = u_link.take_cycle[hold.word - 1] + 1;
    do begin
      lower = upper;
      read_register(counter_address(hold.stripe, COUNTER_PIXELS), value);
      upper = u_registers.last_request_cycle;
    end while (value - base < hold.count && $realtime - u_link.last_take_time < stall_limit_ns);
    if (value - base < hold.count) report($sformatf("slice %0d wrote %0d pixels of picture %0d while word %0d was held, not pixel %0d", hold.stripe, value - base, picture, hold.word, hold.count - 1));
    passes++;
    earliest = lower - u_link.take_cycle[hold.word - 1] - 1 - longint'(hold.cycles);
    latest = upper - u_link.take_cycle[hold.word - 1] - 1 + longint'(hold.cycles);
    if (earliest < 0) earliest = 0;
    u_link.send(hold.word, last);
    wait_pixels($sformatf("word %0d held", hold.word));
    $display("%0t: slice %0d wrote pixel %0d of picture %0d between %0d and %0d cycles after word %0d, which is now delayed by %0d to %0d cycles",
             $realtime, hold.stripe, hold.count - 1, picture, lower - u_link.take_cycle[hold.word - 1] - 1, upper - u_link.take_cycle[hold.word - 1] - 1,
             hold.word - 1, earliest, latest);

    // word delayed
    for (longint delay = earliest; delay <= latest; delay++) begin
      read_register(counter_address(hold.stripe, COUNTER_PIXELS), base);
      u_pixels.append_picture(picture);
      u_link.send(first, hold.word - 1);
      repeat (delay) begin
        @(posedge core_clk);
        #1;
      end
      fork
        u_link.send(hold.word, last);
        read_register(counter_address(hold.stripe, COUNTER_PIXELS), value);
      join
      if (value - base < hold.count) early++;
      else late++;
      passes++;
      wait_pixels($sformatf("word %0d delayed %0d cycles", hold.word, delay));
    end
    u_link.gap_percent = gaps;
    u_pixels.hold_percent = holds_percent;
    $display("word %0d arrived %0d times before and %0d times after slice %0d wrote pixel %0d", hold.word, early, late, hold.stripe, hold.count - 1);
    if (early < 2 || late < 2) report($sformatf("the delays of word %0d do not reach two cycles on each side of the write of pixel %0d", hold.word, hold.count - 1));

    // the outcome of every pass is the model's, overruns and interrupts included
    repeat (20) @(posedge core_clk);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      read_register(counter_address(s, COUNTER_OVERRUNS), value);
      if (value - overruns[s] != 32'(passes * picture_overruns[picture][s]))
        report($sformatf("slice %0d counted %0d overruns in %0d passes of picture %0d, the model gives %0d a pass", s, value - overruns[s], passes, picture, picture_overruns[picture][s]));
    end
    check_interrupts(picture_interrupts[picture], IRQ_ALL & ~picture_interrupts[picture]);
  endtask

  // damaged and random chunks

  // Nothing predicts the values decoded from damaged data, so each offered
  // pixel's value is copied into the scoreboard half a cycle before the
  // monitor takes it. The monitor still checks the flags of the case and the
  // handshake, and no pixel may be concealed, because every chunk verifies and
  // the model finds no overrun in these pictures.
  task automatic accept_decoded_values();
    forever begin
      @(negedge pixel_clk);
      for (int s = 0; s < SLICE_COUNT; s++) begin
        int index = u_pixels.received[s];
        if (pix_valid[s] !== 1'b1 || index >= u_pixels.expected_count[s] || index >= DEPTH) continue;
        if ($isunknown(pix_data[30 * s +: 30])) report($sformatf("stripe %0d pixel %0d is unknown: %h", s, index, pix_data[30 * s +: 30]));
        u_pixels.expected[s][index][29:0] = pix_data[30 * s +: 30];
        u_pixels.expected[s][index][32] = 1'b0;
      end
    end
  endtask

  task automatic check_no_errors(input logic [31:0] values [SLICE_COUNT][COUNTERS]);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (values[s][COUNTER_ERRORS] != 0) report($sformatf("slice %0d counted %0d chunk errors without link_error", s, values[s][COUNTER_ERRORS]));
      if (values[s][COUNTER_CONCEAL] != 0) report($sformatf("slice %0d concealed %0d lines without link_error", s, values[s][COUNTER_CONCEAL]));
      if (values[s][COUNTER_OVERRUNS] != 0) report($sformatf("slice %0d counted %0d overruns", s, values[s][COUNTER_OVERRUNS]));
    end
  endtask

  task automatic random_holds();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) return;
    void'($urandom(seed));
    u_pixels.hold_percent = 6;
    u_link.gap_percent = 20;
    $display("seed %0d: pix_ready held and link_valid dropped at random", seed);
  endtask

  // the chunk_errors case with link_error low on every word, so its damaged
  // chunks are decoded and shown as if they were sound
  task automatic run_unflagged_errors();
    logic [31:0] values [SLICE_COUNT][COUNTERS];
    int cleared = 0;

    load_case("chunk_errors");
    for (int i = 0; i < u_link.word_count; i++) begin
      if (u_link.words[i][66]) cleared++;
      u_link.words[i][66] = 1'b0;
    end
    $display("link_error cleared on %0d words", cleared);
    if (cleared == 0) report("the chunk_errors case carries no link_error to clear");

    // the holds wait for pixels of the sound stream, which damaged data need not reach
    holds.delete();
    random_holds();
    watchdog_ns = 3_000_000;
    start_bench(0);
    write_register(IRQ_ENABLE, IRQ_ALL);
    apply_case_registers();
    u_pixels.append_case();
    fork
      accept_decoded_values();
    join_none
    send_case();
    wait_pixels("unflagged errors");
    repeat (20) @(posedge core_clk);
    read_counters(values);
    show_counters(values);
    check_own_counters(values);
    check_no_errors(values);
    check_interrupts(IRQ_PICTURE_DONE, IRQ_CHUNK_ERROR | IRQ_FRAMING | IRQ_STRAY | IRQ_OVERRUN);
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // Each seed has a case of its own, random link words under the formats
  // case's five sets and two sets at QP 0, with the model's pixels and
  // counters. Each picture must end before the next is sent, so a stall names
  // its picture, and its overruns and interrupts are checked on their own.
  task automatic run_random_chunks();
    logic [31:0] values [SLICE_COUNT][COUNTERS];
    logic [31:0] previous [SLICE_COUNT];
    logic [31:0] value;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      report("random_chunks needs +seed=N, which names the case");
      return;
    end
    load_case($sformatf("random_chunks/seed_%0d", seed));
    random_holds();
    watchdog_ns = 3_000_000;
    start_bench(0);
    write_register(IRQ_ENABLE, IRQ_ALL);
    apply_case_registers();
    for (int picture = 0; picture < case_pictures; picture++) begin
      if (picture > 0) apply_picture_registers(picture);
      for (int s = 0; s < SLICE_COUNT; s++) read_register(counter_address(s, COUNTER_OVERRUNS), previous[s]);
      send_picture(picture);
      wait_pixels($sformatf("random chunks, picture %0d", picture));
      repeat (20) @(posedge core_clk);
      for (int s = 0; s < SLICE_COUNT; s++) begin
        read_register(counter_address(s, COUNTER_OVERRUNS), value);
        if (value - previous[s] != 32'(picture_overruns[picture][s])) report($sformatf("random chunks, picture %0d: slice %0d counted %0d overruns, the model gives %0d", picture, s, value - previous[s], picture_overruns[picture][s]));
      end
      check_interrupts(picture_interrupts[picture], IRQ_ALL & ~picture_interrupts[picture]);
      check_status_overrun(picture);
    end

    read_counters(values);
    show_counters(values);
    check_model_counters(values);
    check_own_counters(values);
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // workload

  // one queue for all slices, since Verilator mixed up an array of queues
  // whose size is not a power of two
  int     sample_slice [$];
  longint sample_cycle [$];
  longint sample_value [$];

  // each sample carries its request cycle, and the block reads the counter a
  // fixed number of cycles later, so differences between samples are exact
  task automatic poll_pixel_counters();
    logic [31:0] value;
    bit status_checked = 0;
    while (!u_pixels.done()) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        read_register(counter_address(s, COUNTER_PIXELS), value);
        sample_slice.push_back(s);
        sample_cycle.push_back(u_registers.last_request_cycle);
        sample_value.push_back(longint'(value));
      end
      if (!status_checked && u_link.first_count > 0 && !u_pixels.done()) begin
        read_register(STATUS, value);
        if ((value & STATUS_BUSY) == 0) report($sformatf("STATUS is 0x%08h during the picture, BUSY is clear", value));
        if (value[15:8] != meta[META_CHUNK][7:0]) report($sformatf("STATUS shows %0d chunk words, the picture has %0d", value[15:8], meta[META_CHUNK]));
        status_checked = 1;
      end
      if (total_errors() > 50) finish_run();
    end
  endtask

  // longest stretch with every slice at full rate
  task automatic full_rate_window(output longint start, output longint stop);
    byte unsigned coverage [];
    longint last_cycle = 0;
    longint best_start = -1;
    longint best_length = 0;
    longint run_start = -1;

    foreach (sample_cycle[i]) begin
      if (sample_cycle[i] > last_cycle) last_cycle = sample_cycle[i];
    end
    if (last_cycle >= WINDOW_DEPTH) last_cycle = WINDOW_DEPTH - 1;
    coverage = new[int'(last_cycle) + 2];
    foreach (coverage[c]) coverage[c] = 0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      int previous = -1;
      foreach (sample_cycle[i]) begin
        if (sample_slice[i] != s) continue;
        if (previous >= 0) begin
          longint span = sample_cycle[i] - sample_cycle[previous];
          if (sample_value[i] - sample_value[previous] == span && span > 0) begin
            for (longint c = sample_cycle[previous]; c < sample_cycle[i] && c <= last_cycle; c++) coverage[c]++;
          end
        end
        previous = i;
      end
    end
    for (longint c = 0; c <= last_cycle + 1; c++) begin
      if (c <= last_cycle && int'(coverage[c]) == SLICE_COUNT) begin
        if (run_start < 0) run_start = c;
      end else if (run_start >= 0) begin
        if (c - run_start > best_length) begin
          best_length = c - run_start;
          best_start = run_start;
        end
        run_start = -1;
      end
    end
    start = best_start;
    stop = best_start + best_length;
  endtask

  function automatic realtime edge_time(input longint cycle);
    return first_edge_time + real'(cycle - 1) * core_period;
  endfunction

  task automatic run_workload();
    logic [31:0] values [SLICE_COUNT][COUNTERS];
    longint rate;
    longint window_start;
    longint window_stop;
    realtime link_time;
    int width;
    int chunk;

    load_case("workload");
    if (!meta[META_FLAGS][0]) report("the workload case does not forbid holding the link");
    start_bench(0);
    write_register(IRQ_ENABLE, IRQ_ALL);
    apply_case_registers();
    u_pixels.append_case();
    fork
      u_link.send(0, u_link.word_count - 1);
      poll_pixel_counters();
    join
    if (u_link.refused > 0) $display("link_ready held %0d offered words", u_link.refused);

    // latency from link_first to pix_first
    width = int'(meta[META_WIDTH]);
    chunk = int'(meta[META_CHUNK]);
    link_time = u_link.first_time[0];
    for (int s = 0; s < SLICE_COUNT; s++) begin
      realtime latency = u_pixels.first_time[s][0] - link_time;
      realtime earliest = 3 * width * core_period;
      realtime latest = (3 * width + (s + 1) * chunk + 96) * core_period + 8 * pixel_period;
      $display("stripe %0d: pix_first %0.1f ns after link_first, allowed %0.1f to %0.1f ns", s, latency, earliest, latest);
      if (u_pixels.first_count[s] == 0) report($sformatf("stripe %0d showed no pix_first", s));
      else if (latency < earliest || latency > latest) report($sformatf("stripe %0d pix_first latency %0.1f ns is outside %0.1f to %0.1f ns", s, latency, earliest, latest));
    end

    // counters and throughput
    repeat (20) @(posedge core_clk);
    read_counters(values);
    show_counters(values);
    check_own_counters(values);
    check_model_counters(values);
    rate = decode_rate(values, 0, SLICE_COUNT - 1);
    $display("FIGURE decode_pixels_per_kcycle %0d", rate);
    if (rate < FULL_RATE) report($sformatf("throughput %0d pixels per 1000 decode cycles is below %0d", rate, FULL_RATE));

    // full-rate stretch from the polled counters
    full_rate_window(window_start, window_stop);
    if (window_start < 0) begin
      report("no stretch in which all slices reconstruct one pixel every cycle");
    end else begin
      $display("all slices at full rate from cycle %0d to %0d (%0d cycles)", window_start, window_stop, window_stop - window_start);
      $display("FIGURE full_rate_start_ns %0d", longint'($ceil(edge_time(window_start))));
      $display("FIGURE full_rate_end_ns %0d", longint'($floor(edge_time(window_stop))));
    end
    check_interrupts(IRQ_PICTURE_DONE, IRQ_CHUNK_ERROR | IRQ_FRAMING | IRQ_STRAY | IRQ_OVERRUN);
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // run selection

  initial begin
    real value;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, core clock %0.3f ns, pixel clock %0.3f ns, tck %0.3f ns", test_name, core_period, pixel_period, tck_period);
    scan_clocks = test_name == "test_mode";

    // in test mode the four scan clocks run in phase at the core period, and a
    // stop leaves every clock low
    fork
      forever begin
        #(core_period / 2);
        if (!clocks_stopped || core_clk) begin
          core_clk = ~core_clk;
          if (scan_clocks) begin
            scan_clk_0 = core_clk;
            scan_clk_1 = core_clk;
            scan_clk_2 = core_clk;
            scan_clk_3 = core_clk;
            pixel_clk = core_clk;
          end else begin
            core_clk_port = core_clk;
          end
        end
      end
      begin
        #3.3;
        forever begin
          #(pixel_period / 2);
          if (!scan_clocks) begin
            pixel_clk = ~pixel_clk;
            pixel_clk_port = pixel_clk;
          end
        end
      end
      begin
        #7;
        forever #(tck_period / 2) tck = ~tck;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "flat_busy", "chunk_errors", "framing", "formats", "history": run_case(test_name);
      "resets": run_resets();
      "registers": run_registers();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "test_mode": run_test_mode();
      "unflagged_errors": run_unflagged_errors();
      "random_chunks": run_random_chunks();
      default: report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // resets

  string reset_case = "framing";
  int    reset_picture = 0;
  string overrun_case = "overruns";

  task automatic arm_and_send(input int picture);
    apply_picture_registers(picture);
    send_picture(picture);
  endtask

  // called as core_rst_n rises, so both requests fall into the first cycle after it
  task automatic core_first_cycle();
    logic [31:0] value;
    int waited;
    u_registers.relaxed = 1;
    u_registers.drive_now = 1;
    u_link.drive_now = 1;
    fork
      begin
        u_registers.read(ID, value);
        if (value !== 32'h48464443) report($sformatf("read of ID in the first cycle after core_rst_n gives 0x%08h", value));
        if (u_registers.last_ack_latency > 6) report($sformatf("read in the first cycle after core_rst_n acknowledged after %0d cycles", u_registers.last_ack_latency));
      end
      begin
        u_link.offer({4'b0000, 64'h5354_5241_5900_0000}, 16, waited);
        if (waited < 0) report("stray link word after core_rst_n never taken");
        else if (waited < 2) report($sformatf("link word in the first cycle after core_rst_n taken %0d cycles after the release", waited));
      end
    join
    u_registers.relaxed = 0;
    read_register(STATUS, value);
    if (!value[2]) report($sformatf("STATUS is 0x%08h after a stray word, STRAY is clear", value));
  endtask

  task automatic tap_first_cycle();
    logic [127:0] data;
    u_tap.abort = 0;
    u_tap.idle_after_reset();
    u_tap.shift_dr(32, '0, data);
    if (data[31:0] !== IDCODE_VALUE) report($sformatf("IDCODE after trst_n reads 0x%08h", data[31:0]));
  endtask

  task automatic check_register_defaults();
    logic [31:0] value;
    u_registers.expect_read(CTRL, 32'h0, '1, "CTRL after a core reset");
    u_registers.expect_read(PICTURE, 32'h05A003C0, '1, "PICTURE after a core reset");
    u_registers.expect_read(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a core reset");
    u_registers.expect_read(counter_address(0, COUNTER_PIXELS), 32'h0, '1, "SLICE0_PIXELS after a core reset");
    read_register(IRQ_STATUS, value);
    write_register(IRQ_STATUS, value);
  endtask

  // reset in the middle of a picture, delay cycles after stripe 0 has shown
  // half of it
  task automatic reset_in_traffic(input string which, input int delay);
    int half = u_pixels.picture_pixels(reset_picture) / 2;
    int mark = u_pixels.expected_count[0] + half;
    $display("%0t: %s reset %0d cycles into a pixel transfer", $realtime, which, delay);
    fork
      send_picture(reset_picture);
      begin
        wait_stripe(0, mark);
        if (which == "pixel") begin
          repeat (delay) @(posedge pixel_clk);
          #1;
          u_pixels.resync_after_reset(1);
          pulse_pixel_reset();
        end else if (which == "core") begin
          repeat (delay) @(posedge core_clk);
          #1;
          u_link.abort = 1;
          u_pixels.resync_after_reset(0);
          pulse_core_reset();
          core_first_cycle();
        end else if (which == "tap") begin
          fork
            begin
              logic [127:0] data;
              u_tap.shift_dr(32, '0, data);
            end
            begin
              repeat (delay + 8) @(negedge tck);
              #1;
              u_tap.abort = 1;
              pulse_tap_reset();
              tap_first_cycle();
            end
          join
        end else begin
          repeat (delay) @(posedge core_clk);
          #1;
          u_link.abort = 1;
          u_pixels.resync_after_reset(1);
          u_tap.abort = 1;
          fork
            begin
              pulse_core_reset();
              core_first_cycle();
            end
            pulse_pixel_reset();
            begin
              pulse_tap_reset();
              tap_first_cycle();
            end
          join
        end
      end
    join
    u_link.abort = 0;
    if (which == "core" || which == "all") begin
      check_register_defaults();
      arm_and_send(reset_picture);
    end else begin
      send_picture(reset_picture);
    end
    wait_pixels({which, " reset"});
  endtask

  // The core clock stops low through a whole pixel reset and for 200 ns after
  // it. The output FIFOs must drop what they hold, and nothing new reaches them
  // without core_clk, so no stripe may offer a pixel until the clock is back.
  task automatic pixel_reset_core_stopped(input int delay);
    int half = u_pixels.picture_pixels(reset_picture) / 2;
    int mark = u_pixels.expected_count[0] + half + delay;
    realtime restart;
    $display("%0t: pixel reset with core_clk stopped, %0d pixels after the middle of stripe 0", $realtime, delay);
    fork
      send_picture(reset_picture);
      begin
        wait_stripe(0, mark);
        stop_clocks();
        u_pixels.resync_after_reset(1);
        pulse_pixel_reset();
        restart = $realtime + 200.0;
        while ($realtime < restart) begin
          @(posedge pixel_clk);
          #1;
          for (int s = 0; s < SLICE_COUNT; s++) begin
            if (pix_valid[s] !== 1'b0) report($sformatf("stripe %0d offers a pixel after a pixel reset with core_clk stopped", s));
          end
        end
        clocks_stopped = 0;
      end
    join
    send_picture(reset_picture);
    wait_pixels("pixel reset with core_clk stopped");
  endtask

  // Each reset alone while a slice conceals the rest of its picture after an
  // overrun, with reads of OVERRUNS and STATUS from the first core cycle after
  // the reset ends. A core reset clears both. A pixel or TAP reset leaves the
  // count and STATUS.OVERRUN set, since the picture is still being decoded,
  // and after a TAP reset it must complete as the model gives it.
  task automatic reset_in_overrun(input string which);
    hold_t       mark;
    int          picture;
    int          found = 0;
    logic [31:0] overruns;
    logic [31:0] pixels;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] expected;
    realtime     start;
    int          copy;
    bit          begun;

    load_case(overrun_case);
    foreach (holds[i]) begin
      if (holds[i].kind == MARK_RESET) begin
        mark = holds[i];
        found++;
      end
    end
    if (found != 1) begin
      report($sformatf("case %s marks %0d pictures for the resets, not one", overrun_case, found));
      return;
    end
    picture = u_link.picture_of(mark.word);
    apply_picture_set(picture);
    write_register(IRQ_ENABLE, IRQ_ALL);
    write_register(IRQ_STATUS, IRQ_ALL);
    read_register(counter_address(mark.stripe, COUNTER_OVERRUNS), overruns);
    read_register(counter_address(mark.stripe, COUNTER_PIXELS), pixels);
    $display("%0t: %s reset while slice %0d conceals pixels %0d to %0d of picture %0d of case %s after its overrun",
             $realtime, which, mark.stripe, mark.count, mark.count + mark.cycles - 1, picture, overrun_case);
    fork
      send_picture(picture);
      begin
        start = $realtime;
        do read_register(counter_address(mark.stripe, COUNTER_OVERRUNS), value);
        while (value == overruns && $realtime - start < stall_limit_ns);
        if (value == overruns) report($sformatf("%s reset: slice %0d never counted its overrun", which, mark.stripe));

        // every stripe has begun the picture, so that each drops the rest of it
        copy = u_pixels.latest_copy(picture);
        do begin
          @(posedge core_clk);
          begun = 1;
          for (int s = 0; s < SLICE_COUNT; s++) begun &= u_pixels.received[s] > u_pixels.copy_start[copy];
        end while (!begun && $realtime - start < stall_limit_ns);
        read_register(counter_address(mark.stripe, COUNTER_PIXELS), value);
        value -= pixels;
        $display("%0t: slice %0d counted its overrun and has written %0d pixels of the picture", $realtime, mark.stripe, value);
        if (value < mark.count || value >= mark.count + mark.cycles)
          report($sformatf("%s reset: slice %0d had written %0d pixels of the picture, not one of the %0d concealed from pixel %0d", which, mark.stripe, value, mark.cycles, mark.count));
        if (which == "core") begin
          @(posedge core_clk);
          #1;
          u_link.abort = 1;
          u_pixels.resync_after_reset(0);
          pulse_core_reset();
          u_registers.relaxed = 1;
          u_registers.drive_now = 1;
        end else if (which == "pixel") begin
          @(posedge pixel_clk);
          #1;
          u_pixels.resync_after_reset(1);
          pulse_pixel_reset();
        end else begin
          @(negedge tck);
          #1;
          pulse_tap_reset();
        end

        // first core cycle after the reset ends, and the TAP's first cycles
        fork
          if (which == "tap") tap_first_cycle();
          begin
            read_register(counter_address(mark.stripe, COUNTER_OVERRUNS), value);
            if (which == "core" && u_registers.last_ack_latency > 6) report($sformatf("read of OVERRUNS in the first cycle after core_rst_n acknowledged after %0d cycles", u_registers.last_ack_latency));
            u_registers.relaxed = 0;
            read_register(STATUS, status);
            expected = which == "core" ? 0 : overruns + 1;
            if (value !== expected) report($sformatf("%s reset: SLICE%0d_OVERRUNS reads %0d in the first cycle after it, expected %0d", which, mark.stripe, value, expected));
            if (status[4] !== (which != "core")) report($sformatf("%s reset: STATUS is 0x%08h in the first cycle after it, OVERRUN should be %b", which, status, which != "core"));
          end
        join
      end
    join
    u_link.abort = 0;
    if (which == "tap") begin
      wait_pixels("picture after a TAP reset in an overrun");
      repeat (20) @(posedge core_clk);
      check_interrupts(picture_interrupts[picture], IRQ_ALL & ~picture_interrupts[picture]);
    end

    // a correct picture after the reset
    load_case(reset_case);
    if (which == "core") check_register_defaults();
    arm_and_send(reset_picture);
    wait_pixels({which, " reset in an overrun"});
  endtask

  task automatic run_resets();
    load_case(reset_case);
    watchdog_ns = 3_000_000;

    // every reset at its minimum length from the random start state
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
        #(core_reset_ns());
        core_rst_n = 1;
        core_first_cycle();
      end
      begin
        #(pixel_reset_ns());
        pixel_rst_n = 1;
      end
      begin
        #(tap_reset_ns());
        trst_n = 1;
        u_tap.active = 1;
        tap_first_cycle();
      end
    join
    started = 1;
    check_slice_count();
    arm_and_send(reset_picture);
    wait_pixels("first picture");

    // each reset alone, then all together
    reset_in_traffic("core", 0);
    reset_in_traffic("pixel", 0);
    reset_in_traffic("tap", 0);
    reset_in_traffic("all", 0);

    // start swept over one word crossing between the clocks
    for (int delay = 1; delay < 8; delay++) reset_in_traffic("core", delay);
    for (int delay = 1; delay < 6; delay++) reset_in_traffic("pixel", delay);

    // pixel reset with the core clock stopped, at two write pointer values
    pixel_reset_core_stopped(0);
    pixel_reset_core_stopped(5);

    // each reset alone in the concealment after an overrun
    reset_in_overrun("core");
    reset_in_overrun("pixel");
    reset_in_overrun("tap");
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // test mode

  task automatic stop_clocks();
    clocks_stopped = 1;
    while (core_clk) #1;
  endtask

  // Every stripe is held a few pixels into its second line, so that the output
  // FIFOs are full and still when the clocks stop. The reset acts through the
  // bypass without a clock edge, and the next pixel of every stripe must be
  // the next picture's first.
  task automatic reset_with_clocks_stopped(input string which, input int offset);
    int width = int'(meta[META_WIDTH]);
    int hold_at [SLICE_COUNT];
    bit reached;

    $display("%0t: %s reset with the clocks stopped, stripes held at pixel %0d of the picture", $realtime, which, width + offset);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      hold_at[s] = u_pixels.expected_count[s] + width + offset;
      u_pixels.hold_from[s] = hold_at[s];
    end
    send_picture(reset_picture);
    do begin
      @(posedge core_clk);
      reached = 1;
      for (int s = 0; s < SLICE_COUNT; s++) reached &= u_pixels.received[s] >= hold_at[s];
    end while (!reached && total_errors() == 0);
    repeat (200) @(posedge core_clk);

    stop_clocks();
    u_pixels.resync_after_reset(1);
    if (which == "core") core_rst_n = 0;
    else pixel_rst_n = 0;
    #(core_reset_ns());
    core_rst_n = 1;
    pixel_rst_n = 1;
    #(core_period);
    clocks_stopped = 0;
    for (int s = 0; s < SLICE_COUNT; s++) u_pixels.hold_from[s] = -1;

    if (which == "core") begin
      check_register_defaults();
      arm_and_send(reset_picture);
    end else begin
      send_picture(reset_picture);
    end
    wait_pixels({which, " reset in test mode"});
  endtask

  // resets act through the bypass, so they end at once
  task automatic run_test_mode();
    test_mode = 1;
    u_link.reset_cycles = 0;
    u_registers.reset_cycles = 0;
    u_pixels.reset_cycles = 0;
    load_case(reset_case);
    start_bench(1);
    write_register(IRQ_ENABLE, IRQ_ALL);
    arm_and_send(reset_picture);
    wait_pixels("picture in test mode");
    check_interrupts(IRQ_PICTURE_DONE, IRQ_CHUNK_ERROR | IRQ_FRAMING | IRQ_STRAY | IRQ_OVERRUN);

    // four offsets, so that every FIFO write pointer takes each value modulo
    // four at one of the resets
    reset_with_clocks_stopped("core", 0);
    reset_with_clocks_stopped("pixel", 1);
    reset_with_clocks_stopped("core", 2);
    reset_with_clocks_stopped("pixel", 3);
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // registers

  string apply_case = "formats";
  int    first_set = 3;
  int    second_set = 1;
  string stall_case = "workload";

  typedef struct {
    logic [11:0] address;
    logic [31:0] reset;
    logic [31:0] mask;
    string       name;
  } register_t;

  task automatic check_reset_values();
    register_t table_rw [8] = '{
      '{CTRL, 32'h0, 32'h0000_0007, "CTRL"},
      '{IRQ_ENABLE, 32'h0, 32'h0000_001F, "IRQ_ENABLE"},
      '{PICTURE, 32'h05A003C0, 32'h07FF_07FF, "PICTURE"},
      '{SLICE, 32'h00080008, 32'h010F_07FF, "SLICE"},
      '{RATE_QP, 32'h00000806, 32'h0000_0F0F, "RATE_QP"},
      '{RATE_LOW, 32'hFD88FDB8, 32'hFFFF_FFFF, "RATE_LOW"},
      '{RATE_HIGH, 32'hFE08FDE8, 32'hFFFF_FFFF, "RATE_HIGH"},
      '{RATE_PANIC, 32'h0000FE28, 32'h0000_FFFF, "RATE_PANIC"}
    };
    logic [11:0] undefined [9] = '{12'h008, 12'h00C, 12'h038, 12'h0FC, 12'h11C, 12'h13C, 12'h180, 12'h400, 12'hFFC};
    logic [31:0] value;

    // reset values
    u_registers.expect_read(ID, 32'h48464443, '1, "ID");
    u_registers.expect_read(CONFIG, {16'd512, 8'd128, 4'd0, 4'(SLICE_COUNT)}, '1, "CONFIG");
    u_registers.expect_read(STATUS, 32'h0, 32'h0000_001F, "STATUS");
    u_registers.expect_read(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS");
    foreach (table_rw[i]) u_registers.expect_read(table_rw[i].address, table_rw[i].reset, '1, table_rw[i].name);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < COUNTERS; k++) u_registers.expect_read(counter_address(s, k), 32'h0, '1, $sformatf("slice %0d counter %0d", s, k));
    end
    foreach (undefined[i]) u_registers.expect_read(undefined[i], 32'h0, '1, "undefined address");
    u_registers.expect_read(12'h003, 32'h48464443, '1, "ID at a byte offset");

    // read-only registers ignore writes
    write_register(ID, 32'hFFFF_FFFF);
    write_register(CONFIG, 32'h0);
    write_register(STATUS, 32'hFFFF_FFFF);
    for (int s = 0; s < SLICE_COUNT; s++) write_register(counter_address(s, s), 32'hFFFF_FFFF);
    for (int s = 0; s < SLICE_COUNT; s++) write_register(counter_address(s, COUNTER_OVERRUNS), 32'hFFFF_FFFF);
    u_registers.expect_read(ID, 32'h48464443, '1, "ID after a write");
    u_registers.expect_read(CONFIG, {16'd512, 8'd128, 4'd0, 4'(SLICE_COUNT)}, '1, "CONFIG after a write");
    u_registers.expect_read(STATUS, 32'h0, 32'h0000_001F, "STATUS after a write");
    for (int s = 0; s < SLICE_COUNT; s++) u_registers.expect_read(counter_address(s, s), 32'h0, '1, "counter after a write");
    for (int s = 0; s < SLICE_COUNT; s++) u_registers.expect_read(counter_address(s, COUNTER_OVERRUNS), 32'h0, '1, "OVERRUNS after a write");
    foreach (undefined[i]) write_register(undefined[i], 32'hFFFF_FFFF);
    foreach (undefined[i]) u_registers.expect_read(undefined[i], 32'h0, '1, "undefined address after a write");
    u_registers.expect_read(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a write of ones");

    // read-write parameters
    for (int i = 2; i < 8; i++) begin
      write_register(table_rw[i].address, 32'hA5A5_A5A5 & table_rw[i].mask);
      u_registers.expect_read(table_rw[i].address, 32'hA5A5_A5A5, table_rw[i].mask, table_rw[i].name);
      write_register(table_rw[i].address, 32'h5A5A_5A5A & table_rw[i].mask);
      u_registers.expect_read(table_rw[i].address, 32'h5A5A_5A5A, table_rw[i].mask, table_rw[i].name);
      write_register(table_rw[i].address, table_rw[i].reset);
      u_registers.expect_read(table_rw[i].address, table_rw[i].reset, '1, table_rw[i].name);
    end
    write_register(IRQ_ENABLE, IRQ_ALL);
    u_registers.expect_read(IRQ_ENABLE, IRQ_ALL, '1, "IRQ_ENABLE");
    write_register(IRQ_ENABLE, 32'h0);
    u_registers.expect_read(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE");

    // CTRL bits
    write_register(CTRL, CTRL_ENABLE);
    u_registers.expect_read(CTRL, CTRL_ENABLE, 32'h7, "CTRL with ENABLE");
    write_register(CTRL, CTRL_APPLY | CTRL_CLEAR);
    u_registers.expect_read(CTRL, 32'h0, 32'h7, "CTRL after APPLY and CLEAR");
    u_registers.expect_read(STATUS, STATUS_ARMED, 32'h0000_001F, "STATUS after APPLY");
    read_register(IRQ_STATUS, value);
    if (value != 0) report($sformatf("IRQ_STATUS is 0x%08h with no event", value));
  endtask

  // the delay from a stray word to its status bit is its delay to cfg_irq less
  // that of a clearing write, since both pass the same output path
  task automatic check_clear_against_event();
    int take_edge;
    int rise_edge;
    int fall_edge;
    int set_delay;
    int waited;
    logic [31:0] value;
    logic [67:0] stray = {4'b0000, 64'h5354_5241_5900_0001};

    write_register(IRQ_ENABLE, IRQ_STRAY);
    write_register(IRQ_STATUS, IRQ_ALL);
    @(posedge core_clk);
    #1;

    // delay from a stray word to cfg_irq
    u_link.drive_now = 1;
    rise_edge = -1;
    fork
      u_link.offer(stray, 16, waited);
      for (int edge_index = 1; edge_index <= 32 && rise_edge < 0; edge_index++) begin
        @(posedge core_clk);
        if (cfg_irq === 1'b1) rise_edge = edge_index;
      end
    join
    take_edge = waited + 1;
    if (waited < 0 || rise_edge < 0) begin
      report("a stray word did not raise cfg_irq with the STRAY interrupt enabled");
      return;
    end

    // delay from a clearing write to cfg_irq falling
    @(posedge core_clk);
    #1;
    u_registers.drive_now = 1;
    fall_edge = -1;
    fork
      write_register(IRQ_STATUS, IRQ_STRAY);
      for (int edge_index = 1; edge_index <= 32 && fall_edge < 0; edge_index++) begin
        @(posedge core_clk);
        if (cfg_irq === 1'b0) fall_edge = edge_index;
      end
    join
    if (fall_edge < 0) begin
      report("writing one to IRQ_STATUS.STRAY did not lower cfg_irq");
      return;
    end

    // the write is taken at edge 2 after its drive point
    set_delay = (rise_edge - (fall_edge - 2)) - take_edge;
    $display("stray word sets IRQ_STATUS.STRAY %0d cycles after it is taken", set_delay);

    for (int offset = -1; offset <= 1; offset++) begin
      int write_delay = set_delay + offset - 1;
      int word_delay = 0;
      bit expect_set = offset <= 0;
      if (write_delay < 0) begin
        word_delay = -write_delay;
        write_delay = 0;
      end
      write_register(IRQ_STATUS, IRQ_ALL);
      @(posedge core_clk);
      #1;
      fork
        begin
          repeat (word_delay) begin
            @(posedge core_clk);
            #1;
          end
          u_link.drive_now = 1;
          u_link.offer(stray, 16, waited);
          if (waited != 0) report("stray word not taken at once");
        end
        begin
          repeat (write_delay) begin
            @(posedge core_clk);
            #1;
          end
          u_registers.drive_now = 1;
          write_register(IRQ_STATUS, IRQ_STRAY);
        end
      join
      read_register(IRQ_STATUS, value);
      if (value[3] !== expect_set) report($sformatf("IRQ_STATUS.STRAY is %b after a clearing write %0d cycles after the event", value[3], offset));
    end
    write_register(IRQ_STATUS, IRQ_ALL);
    write_register(IRQ_ENABLE, 32'h0);
  endtask

  task automatic expect_armed(input bit armed, input string when);
    logic [31:0] value;
    read_register(STATUS, value);
    if (value[1] !== armed) report($sformatf("STATUS.ARMED is %b %s", value[1], when));
  endtask

  task automatic wait_link_first(input int count);
    while (u_link.first_count < count) @(posedge core_clk);
  endtask

  task automatic check_parameter_sets();
    int pictures;
    int taken;
    int received;
    logic [31:0] picture_value;
    logic [43:0] entries [$];

    load_case(apply_case);
    if (!has_picture_registers || int'(meta[META_PICTURES]) < 2) begin
      report($sformatf("case %s has no second parameter set", apply_case));
      return;
    end
    picture_entries(second_set, entries);
    foreach (entries[i]) begin
      if (entries[i][43:32] == PICTURE) picture_value = entries[i][31:0];
    end

    // a second APPLY replaces the first, and a later write without APPLY
    // changes nothing
    $display("%0t: second APPLY before a picture, and a write between APPLYs", $realtime);
    apply_picture_registers(second_set);
    apply_picture_registers(first_set);
    write_register(PICTURE, picture_value);
    u_registers.expect_read(PICTURE, picture_value, '1, "PICTURE after a staged write");
    expect_armed(1, "after APPLY");
    pictures = u_link.first_count;
    fork
      send_picture(first_set);
      begin
        wait_link_first(pictures + 1);
        expect_armed(0, "after the picture took the set");
        u_registers.expect_read(STATUS, 32'h0, STATUS_STRAY, "STATUS.STRAY after a picture started");

        // staged writes while the picture is decoded
        stage_picture_registers(second_set);
      end
    join
    wait_pixels("second APPLY");

    // APPLY in the cycle in which link_first is taken
    $display("%0t: APPLY in the cycle of link_first", $realtime);
    apply_picture_registers(first_set);
    stage_picture_registers(second_set);
    repeat (4) @(posedge core_clk);
    #1;
    pictures = u_link.first_count;
    u_pixels.append_picture(first_set);
    fork
      begin
        u_registers.drive_now = 1;
        write_register(CTRL, CTRL_ENABLE | CTRL_APPLY);
      end
      begin
        @(posedge core_clk);
        #1;
        u_link.drive_now = 1;
        u_link.send(u_link.picture_start(first_set), u_link.picture_start(first_set + 1) - 1);
      end
    join
    if (u_link.first_cycle[pictures] != u_registers.last_request_cycle + 1)
      report($sformatf("link_first taken in cycle %0d, APPLY taken in cycle %0d", u_link.first_cycle[pictures], u_registers.last_request_cycle + 1));
    expect_armed(1, "after APPLY in the cycle of link_first");
    wait_pixels("APPLY at link_first");
    send_picture(second_set);
    expect_armed(0, "after the waiting set was taken");
    wait_pixels("set armed at link_first");

    // ENABLE cleared during a picture: the next link_first word enters the
    // input queue and holds the words behind it until ENABLE is set again
    $display("%0t: ENABLE cleared during a picture", $realtime);
    apply_picture_registers(first_set);
    pictures = u_link.first_count;
    fork
      send_picture(first_set);
      begin
        wait_link_first(pictures + 1);
        write_register(CTRL, 32'h0);
      end
    join
    wait_pixels("ENABLE cleared");
    stage_picture_registers(second_set);
    write_register(CTRL, CTRL_APPLY);
    taken = u_link.taken;
    received = u_pixels.received[0];
    fork
      send_picture(second_set);
      begin
        repeat (500) @(posedge core_clk);
        if (u_link.taken - taken > 2) report($sformatf("%0d link words taken behind a link_first word held by CTRL.ENABLE", u_link.taken - taken));
        if (u_pixels.received[0] != received) report("pixels shown while CTRL.ENABLE is 0");
        write_register(CTRL, CTRL_ENABLE);
      end
    join
    wait_pixels("ENABLE set again");
  endtask

  // CLEAR during decoding, and decode cycles that keep counting while the
  // output holds the decoder
  task automatic check_counters_in_flight();
    logic [31:0] values [SLICE_COUNT][COUNTERS];
    logic [31:0] value;
    logic [31:0] first_read [2][SLICE_COUNT];
    logic [31:0] second_read [2][SLICE_COUNT];
    longint stall_start;
    longint stall_cycles;
    longint rate;
    bit moving;

    load_case(stall_case);
    apply_case_registers();
    write_register(CTRL, CTRL_ENABLE | CTRL_CLEAR);

    // a read presented right after the acknowledge is taken four cycles after
    // the CLEAR, so decode cycles read 3 and then 4 more for each further read
    $display("%0t: CLEAR while every slice decodes", $realtime);
    fork
      send_picture(0);
      begin
        do read_register(counter_address(SLICE_COUNT - 1, COUNTER_PIXELS), value);
        while (value == 0);
        write_register(CTRL, CTRL_ENABLE | CTRL_CLEAR);
        for (int s = 0; s < SLICE_COUNT; s++) read_register(counter_address(s, COUNTER_CYCLES), first_read[0][s]);
        for (int s = 0; s < SLICE_COUNT; s++) begin
          if (first_read[0][s] !== 32'(4 * s + 3)) report($sformatf("slice %0d decode cycles read %0d right after CLEAR, expected %0d", s, first_read[0][s], 4 * s + 3));
        end
      end
    join
    wait_pixels("CLEAR");
    repeat (20) @(posedge core_clk);
    read_counters(values);
    for (int s = 0; s < SLICE_COUNT; s++) check_counter_consistency(s, values[s]);

    // a stall from the output
    $display("%0t: decoder held by the output", $realtime);
    write_register(CTRL, CTRL_ENABLE | CTRL_CLEAR);
    u_pixels.clear_counts();
    u_pixels.hold_all = 1;
    fork
      send_picture(0);
      begin
        do begin
          for (int s = 0; s < SLICE_COUNT; s++) read_register(counter_address(s, COUNTER_PIXELS), first_read[0][s]);
          repeat (40) @(posedge core_clk);
          moving = 0;
          for (int s = 0; s < SLICE_COUNT; s++) begin
            read_register(counter_address(s, COUNTER_PIXELS), value);
            if (value != first_read[0][s] || value == 0) moving = 1;
          end
        end while (moving);
        stall_start = core_cycles;
        for (int s = 0; s < SLICE_COUNT; s++) read_register(counter_address(s, COUNTER_CYCLES), first_read[0][s]);
        for (int s = 0; s < SLICE_COUNT; s++) read_register(counter_address(s, COUNTER_WAITS), first_read[1][s]);
        for (int s = 0; s < SLICE_COUNT; s++) read_register(counter_address(s, COUNTER_CYCLES), second_read[0][s]);
        for (int s = 0; s < SLICE_COUNT; s++) read_register(counter_address(s, COUNTER_WAITS), second_read[1][s]);
        for (int s = 0; s < SLICE_COUNT; s++) begin
          if (second_read[0][s] - first_read[0][s] != 32'(8 * SLICE_COUNT)) report($sformatf("slice %0d decode cycles advanced %0d in %0d stalled cycles", s, second_read[0][s] - first_read[0][s], 8 * SLICE_COUNT));
          if (second_read[1][s] - first_read[1][s] != 32'(8 * SLICE_COUNT)) report($sformatf("slice %0d waits advanced %0d in %0d stalled cycles", s, second_read[1][s] - first_read[1][s], 8 * SLICE_COUNT));
        end
        repeat (300) @(posedge core_clk);
        stall_cycles = core_cycles - stall_start;
        u_pixels.hold_all = 0;
      end
    join
    wait_pixels("stall");
    repeat (20) @(posedge core_clk);
    read_counters(values);
    show_counters(values);
    check_own_counters(values);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (longint'(values[s][COUNTER_CYCLES]) < stall_cycles) report($sformatf("slice %0d counted %0d decode cycles across a stall of %0d", s, values[s][COUNTER_CYCLES], stall_cycles));
      if (longint'(values[s][COUNTER_WAITS]) < stall_cycles) report($sformatf("slice %0d counted %0d waits across a stall of %0d", s, values[s][COUNTER_WAITS], stall_cycles));
    end
    rate = decode_rate(values, 0, SLICE_COUNT - 1);
    if (rate < FULL_RATE) report($sformatf("throughput %0d pixels per 1000 decode cycles less waits after a stall is below %0d", rate, FULL_RATE));
  endtask

  // one stripe held until its rate buffer fills
  task automatic check_full_rate_buffer();
    int s = 1;
    int chunk = int'(meta[META_CHUNK]);
    int first = u_link.picture_start(0);
    int taken;
    int column;
    bit stalled = 0;

    $display("%0t: stripe %0d held until its rate buffer fills", $realtime, s);
    u_pixels.hold_from[s] = u_pixels.expected_count[s];
    u_link.refused_word = -1;
    fork
      send_picture(0);
      begin
        realtime start = $realtime;
        while (!stalled && $realtime - start < stall_limit_ns) begin
          taken = u_link.taken;
          repeat (200) @(posedge core_clk);
          stalled = u_link.taken == taken && u_link.refused_word >= 0;
        end
        if (!stalled) begin
          report($sformatf("the link never stopped while stripe %0d was held", s));
        end else begin
          column = ((u_link.refused_word - first) / chunk) % SLICE_COUNT;
          $display("%0t: link stopped at word %0d, column %0d", $realtime, u_link.refused_word, column);
          if (column != s) report($sformatf("link stopped at word %0d of column %0d while stripe %0d was held", u_link.refused_word, column, s));
        end
        u_pixels.hold_from[s] = -1;
      end
    join
    wait_pixels("full rate buffer");
  endtask

  task automatic run_registers();
    watchdog_ns = 3_000_000;
    start_bench(0);
    check_reset_values();
    check_clear_against_event();
    check_parameter_sets();
    check_counters_in_flight();
    check_full_rate_buffer();
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // memory BIST

  localparam longint MBIST_CYCLES = 23_040;

  task automatic mbist_status(output logic [7:0] status, output longint capture_cycle);
    logic [127:0] data;
    longint start = core_cycles;
    u_tap.access(TAP_MBIST_STAT, 8, '0, data);
    status = data[7:0];
    capture_cycle = start + longint'(13 * tck_period / core_period);
  endtask

  // A top that plants a stuck bit in one macro sets this to the slice that
  // holds it, and the mbist_fault run expects exactly that slice to fail.
  int fault_slice = -1;

  task automatic load_signature();
    logic [31:0] buffer [4];
    load_case("mbist");
    for (int i = 0; i < 4; i++) buffer[i] = 'x;
    $readmemh(case_file("signature.hex"), buffer);
    signature = buffer[0];
    if ($isunknown(signature)) report($sformatf("%s holds no signature", case_file("signature.hex")));
  endtask

  // every slice, timed from the rising RUN
  task automatic run_memory_test(output logic [7:0] status, output logic [127:0] signatures);
    logic [127:0] data;
    longint       run_cycle;
    longint       capture_cycle;
    longint       last_busy_cycle;
    bit           finished = 0;

    u_tap.access(TAP_MBIST_CTRL, 8, 128'hF2, data);
    u_tap.access(TAP_MBIST_CTRL, 8, 128'hF3, data);
    run_cycle = core_cycles;
    last_busy_cycle = run_cycle;
    while (!finished && core_cycles - run_cycle < 4 * MBIST_CYCLES) begin
      mbist_status(status, capture_cycle);
      finished = status[0] === 1'b1;
      if (!finished) last_busy_cycle = capture_cycle;
    end
    if (!finished) begin
      report("memory BIST never reported DONE");
    end else begin
      $display("memory BIST done between %0d and %0d core cycles after RUN, MBIST_STAT 0x%02h", last_busy_cycle - run_cycle, capture_cycle - run_cycle, status);
      if (capture_cycle - run_cycle < MBIST_CYCLES - 16) report($sformatf("memory BIST done within %0d core cycles", capture_cycle - run_cycle));
      if (last_busy_cycle - run_cycle > MBIST_CYCLES + 64) report($sformatf("memory BIST still running after %0d core cycles", last_busy_cycle - run_cycle));
    end
    u_tap.access(TAP_MBIST_SIG, 128, '0, signatures);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      $display("memory BIST slice %0d: %s, signature 0x%08h (fault-free 0x%08h)",
               s, status[4 + s] ? "FAIL" : "pass", signatures[32 * s +: 32], signature);
    end
  endtask

  task automatic run_mbist();
    logic [127:0] data;
    logic [127:0] signatures;
    logic [7:0]   status;
    longint       capture_cycle;

    watchdog_ns = 4_000_000;
    load_signature();
    start_bench(0);

    // IDCODE from the reset instruction, after the two cycles in reset
    u_tap.steps(32'b0, 3);
    u_tap.shift_dr(32, '0, data);
    if (data[31:0] !== IDCODE_VALUE) report($sformatf("IDCODE reads 0x%08h", data[31:0]));
    u_tap.access(TAP_IDCODE, 32, '0, data);
    if (data[31:0] !== IDCODE_VALUE) report($sformatf("IDCODE reads 0x%08h after loading the instruction", data[31:0]));
    u_tap.access(TAP_BYPASS, 8, 128'hB5, data);
    if (data[7:0] !== 8'h6A) report($sformatf("BYPASS returns 0x%02h for 0xB5", data[7:0]));
    u_tap.access(4'h2, 8, 128'hB5, data);
    if (data[7:0] !== 8'h6A) report($sformatf("instruction 0x2 returns 0x%02h for 0xB5, not the bypass bit", data[7:0]));
    mbist_status(status, capture_cycle);
    if (status !== 8'h00) report($sformatf("MBIST_STAT is 0x%02h before a test", status));

    // an empty slice mask is done at once
    u_tap.access(TAP_MBIST_CTRL, 8, 128'h02, data);
    u_tap.access(TAP_MBIST_CTRL, 8, 128'h03, data);
    mbist_status(status, capture_cycle);
    if (status !== 8'h01) report($sformatf("MBIST_STAT is 0x%02h after a test with no slice selected", status));

    run_memory_test(status, signatures);
    if (status[1] !== 1'b0 || status[7:4] !== 4'h0) report($sformatf("memory BIST reports a failure, MBIST_STAT 0x%02h", status));
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (signatures[32 * s +: 32] !== signature) report($sformatf("slice %0d signature 0x%08h, expected 0x%08h", s, signatures[32 * s +: 32], signature));
    end
    u_tap.access(TAP_MBIST_CTRL, 8, 128'h00, data);

    // the decoder works again after the test
    load_case(reset_case);
    arm_and_send(reset_picture);
    wait_pixels("picture after memory BIST");

    // clearing SELECT stops a test, which then never reports DONE
    u_tap.access(TAP_MBIST_CTRL, 8, 128'hF2, data);
    u_tap.access(TAP_MBIST_CTRL, 8, 128'hF3, data);
    u_tap.access(TAP_MBIST_CTRL, 8, 128'hF1, data);
    repeat (int'(MBIST_CYCLES) + 1000) @(posedge core_clk);
    mbist_status(status, capture_cycle);
    if (status[0] !== 1'b0) report($sformatf("MBIST_STAT is 0x%02h after SELECT was cleared during a test", status));
    u_tap.access(TAP_MBIST_CTRL, 8, 128'h00, data);
    send_picture(reset_picture);
    wait_pixels("picture after a test stopped by SELECT");

    // a test stopped by trst_n leaves the decoder working
    u_tap.access(TAP_MBIST_CTRL, 8, 128'hF2, data);
    u_tap.access(TAP_MBIST_CTRL, 8, 128'hF3, data);
    repeat (50) @(posedge tck);
    @(negedge tck);
    #1;
    pulse_tap_reset();
    tap_first_cycle();
    repeat (4) @(posedge core_clk);
    send_picture(reset_picture);
    wait_pixels("picture after a test stopped by trst_n");
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // One slice holds a memory with a stuck read data bit, planted from outside
  // the bench. Its FAIL bit must be set and its signature must differ from the
  // fault-free one, and every other slice must pass with that signature.
  task automatic run_mbist_fault();
    logic [127:0] signatures;
    logic [7:0]   status;

    watchdog_ns = 4_000_000;
    load_signature();
    start_bench(0);
    if (fault_slice < 0 || fault_slice >= SLICE_COUNT) begin
      report("no stuck bit is planted, so the run cannot show a failing memory");
      return;
    end
    $display("stuck read data bit planted in slice %0d", fault_slice);

    // Run-Test/Idle after the two cycles in reset
    u_tap.steps(32'b0, 3);
    run_memory_test(status, signatures);
    if (status[1] !== 1'b1) report($sformatf("MBIST_STAT 0x%02h does not show a failure", status));
    for (int s = 0; s < SLICE_COUNT; s++) begin
      logic [31:0] slice_signature;
      slice_signature = signatures[32 * s +: 32];
      if (s == fault_slice) begin
        if (status[4 + s] !== 1'b1) report($sformatf("slice %0d with a stuck bit passes, MBIST_STAT 0x%02h", s, status));
        if (slice_signature === signature) report($sformatf("slice %0d with a stuck bit gives the fault-free signature 0x%08h", s, slice_signature));
        if ($isunknown(slice_signature)) report($sformatf("slice %0d signature 0x%08h is unknown", s, slice_signature));
      end else begin
        if (status[4 + s] !== 1'b0) report($sformatf("slice %0d fails, MBIST_STAT 0x%02h", s, status));
        if (slice_signature !== signature) report($sformatf("slice %0d signature 0x%08h, expected 0x%08h", s, slice_signature, signature));
      end
    end
    for (int s = SLICE_COUNT; s < 4; s++) begin
      if (status[4 + s] !== 1'b0) report($sformatf("absent slice %0d fails, MBIST_STAT 0x%02h", s, status));
    end
    $display("FIGURE cycles %0d", core_cycles);
  endtask

endmodule
