`timescale 1ns/1ps

module overrun_register_rows_tb;

  localparam int SLICE_COUNT = 3;
  localparam int DEPTH = 65536;
  localparam int REGISTER_DEPTH = 1024;
  localparam int PICTURE_DEPTH = 64;
  localparam int PICTURE = 0;
  localparam int MARGIN = 4;
  localparam int SIDE_PASSES = 2;

  // a request presented one step after edge k is taken in the cycle after the
  // block samples it, so its write is registered at edge k + 2
  localparam int TAKE_EDGES = 2;

  localparam logic [11:0] CTRL = 12'h010;
  localparam logic [11:0] IRQ_STATUS = 12'h018;
  localparam logic [11:0] SLICE0_OVERRUNS = 12'h118;
  localparam int SLICE_STRIDE = 32;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [31:0] IRQ_OVERRUN = 32'h10;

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

  string       case_folder = "tests/cases/overruns";
  logic [31:0] meta [64];
  logic [43:0] registers [REGISTER_DEPTH];
  int          register_count;
  int          first_word;
  int          last_word;
  int          model_overruns [SLICE_COUNT];
  bit          invert_same_cycle = 0;
  int          errors = 0;
  int          printed = 0;
  int          passes = 0;
  realtime     watchdog_ns = 5_000_000;
  realtime     stall_limit_ns = 200_000;

  // calibration, in cycles from the edge that takes the picture's first word
  longint      calibrated_set;
  longint      calibrated_increment [SLICE_COUNT];

  // the pass just run: its reference edge, its write's drive point and its
  // probe records from these indices on
  longint      reference;
  longint      drive_cycle;
  int          set_mark;
  int          increment_mark;
  int          irq_write_mark;
  int          clear_mark;

  function automatic void report(input string message);
    errors++;
    if (printed < 40) $display("error: %0t: %s", $realtime, message);
    printed++;
  endfunction

  function automatic int total_errors();
    return errors + u_link.errors + u_registers.errors + u_pixels.errors + u_tap.errors + dut.u_config.u_overrun_register_probe.errors;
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

  // case

  function automatic bit file_exists(input string file);
    int handle = $fopen(file, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    logic [31:0] outcomes [PICTURE_DEPTH * (SLICE_COUNT + 1)];
    string files [4] = '{"meta.hex", "regs.hex", "link.hex", "pictures.hex"};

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

    for (int i = 0; i < PICTURE_DEPTH * (SLICE_COUNT + 1); i++) outcomes[i] = 'x;
    $readmemh({case_folder, "/pictures.hex"}, outcomes);
    if (outcomes[(SLICE_COUNT + 1) * PICTURE][4] !== 1'b1) report($sformatf("picture %0d of case %s raises no overrun", PICTURE, case_folder));
    for (int s = 0; s < SLICE_COUNT; s++) model_overruns[s] = int'(outcomes[(SLICE_COUNT + 1) * PICTURE + 1 + s]);
    first_word = u_link.picture_start(PICTURE);
    last_word = u_link.picture_start(PICTURE + 1) - 1;
    $display("case %s picture %0d: link words %0d to %0d, overruns by slice %0d %0d %0d",
             case_folder, PICTURE, first_word, last_word, model_overruns[0], model_overruns[1], model_overruns[2]);
  endtask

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

  // both resets at their minimum length, so that every pass starts alike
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

  // a pass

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
        report($sformatf("pass %0d: no pixel for %0.0f ns, %0d pixels still missing", passes, stall_limit_ns, last_missing));
        finish_run();
      end
    end
  endtask

  // one picture after a reset, and a write that the block takes aim edges
  // after the edge that takes the picture's first word
  task automatic run_pass(input bit with_write, input logic [11:0] address, input logic [31:0] data, input longint aim);
    passes++;
    reset_block();
    for (int i = 0; i < register_count; i++) u_registers.write(registers[i][43:32], registers[i][31:0]);

    set_mark = dut.u_config.u_overrun_register_probe.set_cycles.size();
    increment_mark = dut.u_config.u_overrun_register_probe.increment_cycles.size();
    irq_write_mark = dut.u_config.u_overrun_register_probe.clear_overrun_cycles.size();
    clear_mark = dut.u_config.u_overrun_register_probe.clear_counter_cycles.size();
    drive_cycle = -1;

    u_pixels.append_picture(PICTURE);
    fork
      u_link.send(first_word, last_word);
      begin
        do @(u_link.word_taken);
        while (u_link.taken_index != first_word);
        reference = dut.u_config.u_overrun_register_probe.cycle;
        if (with_write) begin
          if (aim < TAKE_EDGES) report($sformatf("pass %0d: a write %0d cycles after the first word cannot be aimed", passes, aim));
          while (dut.u_config.u_overrun_register_probe.cycle < reference + aim - TAKE_EDGES) begin
            @(posedge core_clk);
            #1;
          end
          drive_cycle = dut.u_config.u_overrun_register_probe.cycle;
          u_registers.drive_now = 1;
          u_registers.write(address, data);
        end
      end
    join
    wait_pixels();
    repeat (20) @(posedge core_clk);
  endtask

  // the write of the pass just run, checked against the port's timing
  function automatic longint taken_write(input bit irq_write);
    longint taken [$];
    if (irq_write) begin
      for (int i = irq_write_mark; i < dut.u_config.u_overrun_register_probe.clear_overrun_cycles.size(); i++)
        taken.push_back(dut.u_config.u_overrun_register_probe.clear_overrun_cycles[i]);
    end else begin
      for (int i = clear_mark; i < dut.u_config.u_overrun_register_probe.clear_counter_cycles.size(); i++)
        taken.push_back(dut.u_config.u_overrun_register_probe.clear_counter_cycles[i]);
    end
    if (taken.size() != 1) begin
      report($sformatf("pass %0d: the probe saw %0d writes taken, not one", passes, taken.size()));
      return -1;
    end
    if (taken[0] != drive_cycle + TAKE_EDGES)
      report($sformatf("pass %0d: write presented after edge %0d was taken at edge %0d, not %0d", passes, drive_cycle, taken[0], drive_cycle + TAKE_EDGES));
    return taken[0];
  endfunction

  function automatic void pass_sets(output longint sets [$]);
    sets.delete();
    for (int i = set_mark; i < dut.u_config.u_overrun_register_probe.set_cycles.size(); i++)
      sets.push_back(dut.u_config.u_overrun_register_probe.set_cycles[i]);
  endfunction

  // the increments of each slice in the pass, which must be the model's overruns
  function automatic void pass_increments(output longint increments [SLICE_COUNT][$]);
    for (int s = 0; s < SLICE_COUNT; s++) increments[s].delete();
    for (int i = increment_mark; i < dut.u_config.u_overrun_register_probe.increment_cycles.size(); i++)
      increments[dut.u_config.u_overrun_register_probe.increment_slices[i]].push_back(dut.u_config.u_overrun_register_probe.increment_cycles[i]);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (increments[s].size() != model_overruns[s])
        report($sformatf("pass %0d: the probe saw %0d increments of slice %0d, the model gives %0d overruns", passes, increments[s].size(), s, model_overruns[s]));
    end
  endfunction

  function automatic string relation(input longint distance, input string event_name);
    longint cycles = distance < 0 ? -distance : distance;
    string unit = cycles == 1 ? "cycle" : "cycles";
    if (distance == 0) return {"in the cycle of ", event_name};
    if (distance < 0) return $sformatf("%0d %s before %s", cycles, unit, event_name);
    return $sformatf("%0d %s after %s", cycles, unit, event_name);
  endfunction

  task automatic check_model_counters();
    logic [31:0] value;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      u_registers.read(SLICE0_OVERRUNS + 12'(SLICE_STRIDE * s), value);
      if (value !== 32'(model_overruns[s])) report($sformatf("pass %0d: SLICE%0d_OVERRUNS reads %0d, the model gives %0d", passes, s, value, model_overruns[s]));
    end
  endtask

  // calibration

  task automatic calibrate();
    longint sets [$];
    longint increments [SLICE_COUNT][$];
    logic [31:0] value;

    run_pass(0, 12'h000, 32'h0, 0);
    pass_sets(sets);
    pass_increments(increments);
    if (sets.size() == 0) begin
      report("calibration: no overrun set IRQ_STATUS.OVERRUN");
      finish_run();
    end
    calibrated_set = sets[sets.size() - 1] - reference;
    $display("calibration: IRQ_STATUS.OVERRUN set %0d times, last %0d cycles after the first word", sets.size(), calibrated_set);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      calibrated_increment[s] = increments[s].size() == 1 ? increments[s][0] - reference : -1;
      if (increments[s].size() == 1) $display("calibration: SLICE%0d_OVERRUNS incremented %0d cycles after the first word", s, calibrated_increment[s]);
    end
    u_registers.read(IRQ_STATUS, value);
    if (value[4] !== 1'b1) report($sformatf("calibration: IRQ_STATUS is 0x%08h after the picture, OVERRUN is clear", value));
    check_model_counters();
  endtask

  // clearing write against the last set
  task automatic sweep_irq_write();
    int earlier = 0;
    int same = 0;
    int later = 0;
    int wrong = 0;

    for (int offset = -MARGIN; offset <= MARGIN; offset++) begin
      longint sets [$];
      longint write_cycle;
      longint distance;
      logic [31:0] value;
      bit expected = 0;

      run_pass(1, IRQ_STATUS, IRQ_OVERRUN, calibrated_set + offset);
      write_cycle = taken_write(1);
      pass_sets(sets);
      if (write_cycle < 0 || sets.size() == 0) begin
        report($sformatf("pass %0d: no write or no overrun to compare", passes));
        wrong++;
        continue;
      end
      distance = write_cycle - sets[sets.size() - 1];
      foreach (sets[i]) if (sets[i] >= write_cycle) expected = 1;
      if (invert_same_cycle && distance == 0) expected = !expected;
      u_registers.read(IRQ_STATUS, value);
      $display("pass %0d: clearing write of OVERRUN aimed at %0d, taken %s: IRQ_STATUS.OVERRUN reads %b, expected %b",
               passes, offset, relation(distance, "the set"), value[4], expected);
      if (value[4] !== expected) begin
        report($sformatf("IRQ_STATUS.OVERRUN reads %b after a clearing write taken %s, expected %b", value[4], relation(distance, "the set"), expected));
        wrong++;
      end
      check_model_counters();
      if (distance < 0) earlier++;
      else if (distance == 0) same++;
      else later++;
    end
    report_row("OVERRUN written to IRQ_STATUS in the cycle an overrun sets it", earlier, same, later, wrong);
  endtask

  // CLEAR against one slice's increment
  task automatic sweep_clear(input int target);
    int earlier = 0;
    int same = 0;
    int later = 0;
    int wrong = 0;

    for (int offset = -MARGIN; offset <= MARGIN; offset++) begin
      longint increments [SLICE_COUNT][$];
      longint clear_cycle;
      longint distance;
      logic [31:0] value;

      run_pass(1, CTRL, CTRL_ENABLE | CTRL_CLEAR, calibrated_increment[target] + offset);
      clear_cycle = taken_write(0);
      pass_increments(increments);
      if (clear_cycle < 0 || increments[target].size() != 1) begin
        report($sformatf("pass %0d: no CLEAR or no single increment of slice %0d to compare", passes, target));
        wrong++;
        continue;
      end
      distance = clear_cycle - increments[target][0];
      for (int s = 0; s < SLICE_COUNT; s++) begin
        int expected = 0;
        string text = "with no increment in the picture";
        for (int i = 0; i < increments[s].size(); i++) if (increments[s][i] > clear_cycle) expected++;
        if (increments[s].size() == 1) begin
          text = relation(clear_cycle - increments[s][0], "its increment");
          if (invert_same_cycle && clear_cycle == increments[s][0]) expected = 1;
        end
        u_registers.read(SLICE0_OVERRUNS + 12'(SLICE_STRIDE * s), value);
        $display("pass %0d: CLEAR aimed at %0d from slice %0d's increment, taken %s: SLICE%0d_OVERRUNS reads %0d, expected %0d",
                 passes, offset, target, text, s, value, expected);
        if (value !== 32'(expected)) begin
          report($sformatf("SLICE%0d_OVERRUNS reads %0d after a CLEAR taken %s, expected %0d", s, value, text, expected));
          wrong++;
        end
      end
      if (distance < 0) earlier++;
      else if (distance == 0) same++;
      else later++;
    end
    report_row($sformatf("CLEAR in the cycle of slice %0d's overrun increment", target), earlier, same, later, wrong);
  endtask

  // no wrong outcome, one write in the event's cycle, two on each side
  task automatic report_row(input string row, input int earlier, input int same, input int later, input int wrong);
    bit pass = wrong == 0 && same >= 1 && earlier >= SIDE_PASSES && later >= SIDE_PASSES;
    $display("register row: %s: %s (%0d writes before, %0d in the cycle, %0d after, %0d wrong outcomes)",
             row, pass ? "pass" : "fail", earlier, same, later, wrong);
    if (!pass && wrong == 0) report($sformatf("%s: the sweep did not reach both sides and the cycle itself", row));
  endtask

  // run

  initial begin
    $timeformat(-9, 1, " ns", 0);
    // planted fault: the outcome in the event's own cycle is expected inverted
    invert_same_cycle = $test$plusargs("invert_same_cycle");
    if (invert_same_cycle) $display("outcomes of writes in the event's own cycle inverted");
    start_bench();
    load_case();
    calibrate();
    sweep_irq_write();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (calibrated_increment[s] >= 0) sweep_clear(s);
    end
    $display("FIGURE register_row_passes %0d", passes);
    finish_run();
  end

endmodule
