`timescale 1ns/1ps

module entropy_random_tb;

  localparam int PICTURES = 1000;
  localparam int STALL_CYCLES = 4096;

  logic clk = 0;
  logic rst_n = 0;

  always #4 clk = ~clk;

  // picture parameters, changed only between pictures
  logic        picture_start = 0;
  logic [10:0] slice_width;
  logic [10:0] slice_height;
  logic [10:0] picture_height;
  logic        wide_components;
  logic [3:0]  bits_per_pixel;
  logic [3:0]  qp_init;
  logic [3:0]  qp_max;
  logic [15:0] rc_lo;
  logic [15:0] rc_floor;
  logic [15:0] rc_hi;
  logic [15:0] rc_hi2;
  logic [15:0] rc_panic;

  // mux words of random bits, in place of the demux
  logic [2:0]  mux_word_count;
  logic [47:0] mux_word_0;
  logic [47:0] mux_word_1;
  logic [47:0] mux_word_2;
  logic [1:0]  mux_word_take;
  logic        add_word = 0;
  int          fill_percent = 60;

  // entropy to rate control and reconstruction
  logic                  rate_restart;
  logic                  group_parsed;
  logic [7:0]            group_bits;
  logic                  group_commit;
  logic [3:0]            qp;
  logic [4:0][3:0]       qp_candidates;
  logic [4:0]            qp_choice;
  logic [5:0]            padding;
  logic                  group_valid;
  logic                  group_take;
  logic                  group_history;
  logic [2:0][2:0][10:0] group_residuals;
  logic [3:0]            group_qp;
  logic [17:0]           group_mark;
  logic                  group_slice_first;
  logic                  group_early;
  logic                  group_line_start;
  logic                  group_first_line;
  logic                  group_slice_last;

  // line above and pixel output, both held at random
  logic        above_valid = 0;
  logic [31:0] above_data = '0;
  logic        above_take;
  logic        pixel_valid;
  logic [31:0] pixel_data;
  logic [17:0] pixel_mark;
  logic        pixel_ready = 0;
  logic        slice_done;
  int          hold_percent = 20;

  slice_entropy u_entropy (
    .clk               (clk),
    .rst_n             (rst_n),
    .picture_start     (picture_start),
    .framing_lost      (1'b0),
    .slice_done        (slice_done),
    .slice_width       (slice_width),
    .picture_height    (picture_height),
    .slice_height      (slice_height),
    .wide_components   (wide_components),
    .mux_word_count    (mux_word_count),
    .mux_word_0        (mux_word_0),
    .mux_word_1        (mux_word_1),
    .mux_word_2        (mux_word_2),
    .mux_word_take     (mux_word_take),
    .slice_base_word   (18'd0),
    .fill_ready        (1'b0),
    .fill_words        ('0),
    .qp_init           (qp_init),
    .rate_restart      (rate_restart),
    .group_parsed      (group_parsed),
    .group_bits        (group_bits),
    .group_commit      (group_commit),
    .qp                (qp),
    .qp_candidates     (qp_candidates),
    .qp_choice         (qp_choice),
    .padding           (padding),
    .group_valid       (group_valid),
    .group_take        (group_take),
    .group_history     (group_history),
    .group_residuals   (group_residuals),
    .group_qp          (group_qp),
    .group_mark        (group_mark),
    .group_slice_first (group_slice_first),
    .group_early       (group_early),
    .group_line_start  (group_line_start),
    .group_first_line  (group_first_line),
    .group_slice_last  (group_slice_last)
  );

  slice_rate_control u_rate_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .bits_per_pixel (bits_per_pixel),
    .qp_init        (qp_init),
    .qp_max         (qp_max),
    .rc_lo          (rc_lo),
    .rc_floor       (rc_floor),
    .rc_hi          (rc_hi),
    .rc_hi2         (rc_hi2),
    .rc_panic       (rc_panic),
    .rate_restart   (rate_restart),
    .group_parsed   (group_parsed),
    .group_bits     (group_bits),
    .group_commit   (group_commit),
    .qp             (qp),
    .qp_candidates  (qp_candidates),
    .qp_choice      (qp_choice),
    .padding        (padding)
  );

  slice_reconstruct u_reconstruct (
    .clk               (clk),
    .rst_n             (rst_n),
    .picture_start     (picture_start),
    .framing_lost      (1'b0),
    .wide_components   (wide_components),
    .group_valid       (group_valid),
    .group_take        (group_take),
    .group_history     (group_history),
    .group_residuals   (group_residuals),
    .group_qp          (group_qp),
    .group_mark        (group_mark),
    .group_slice_first (group_slice_first),
    .group_early       (group_early),
    .group_line_start  (group_line_start),
    .group_first_line  (group_first_line),
    .group_slice_last  (group_slice_last),
    .above_valid       (above_valid),
    .above_data        (above_data),
    .above_take        (above_take),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data),
    .pixel_mark        (pixel_mark),
    .pixel_ready       (pixel_ready),
    .slice_abort       (1'b0),
    .slice_done        (slice_done)
  );

  // word count as the demux keeps it, emptied at a picture start and a slice end
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mux_word_count <= 3'd0;
    end else if (picture_start || slice_done) begin
      mux_word_count <= 3'd0;
    end else begin
      mux_word_count <= mux_word_count - 3'(mux_word_take) + 3'(add_word);
    end
  end

  // pixels taken
  int     errors = 0;
  longint pixels = 0;
  longint groups = 0;
  longint cycles = 0;

  function automatic void report(input string message);
    errors++;
    if (errors <= 20) $display("error: %0t: %s", $realtime, message);
  endfunction

  always @(posedge clk) begin
    cycles++;
    if (rst_n && pixel_valid && pixel_ready) begin
      pixels++;
      if ($isunknown(pixel_data)) report($sformatf("pixel %0d is unknown: %h", pixels, pixel_data));
    end
    if (rst_n && group_valid && group_take) groups++;
  end

  // every input changes on the falling edge
  always @(negedge clk) begin
    add_word = (mux_word_count < 3'd4) && ($urandom_range(99) < fill_percent);
    mux_word_0 = {$urandom, $urandom};
    mux_word_1 = {$urandom, $urandom};
    mux_word_2 = {$urandom, $urandom};
    above_valid = $urandom_range(99) >= hold_percent;
    above_data = $urandom;
    pixel_ready = $urandom_range(99) >= hold_percent;
  end

  // QP 0 at 10 bits gives the largest coded size of 11, so every third
  // picture holds it there
  task automatic choose_parameters(input int picture);
    int slices = 1 + $urandom_range(2);
    int top = -300 - int'($urandom_range(400));
    slice_width = 11'(6 * (8 + $urandom_range(24)));
    slice_height = 11'(1 + $urandom_range(2));
    picture_height = 11'(slices) * slice_height;
    bits_per_pixel = 4'(6 + $urandom_range(2));
    if (picture % 3 == 0) begin
      wide_components = 1'b1;
      qp_init = 4'd0;
      qp_max = 4'd0;
    end else begin
      wide_components = 1'($urandom);
      qp_init = 4'($urandom);
      qp_max = 4'($urandom);
    end
    rc_panic = 16'(top);
    rc_hi2 = 16'(top - 32);
    rc_hi = 16'(top - 64);
    rc_lo = 16'(top - 112);
    rc_floor = 16'(top - 160);
  endtask

  task automatic run_picture(input int picture);
    longint target;
    longint last_count;
    int     still = 0;

    @(negedge clk);
    choose_parameters(picture);
    target = pixels + longint'(slice_width) * longint'(picture_height);
    picture_start = 1;
    @(negedge clk);
    picture_start = 0;
    last_count = pixels;
    while (pixels < target) begin
      @(negedge clk);
      if (pixels != last_count) begin
        last_count = pixels;
        still = 0;
      end else if (++still > STALL_CYCLES) begin
        report($sformatf("picture %0d (W %0d, slice height %0d, height %0d, wide %b, qp_init %0d, qp_max %0d): no pixel for %0d cycles, %0d of %0d pixels missing",
                         picture, slice_width, slice_height, picture_height, wide_components, qp_init, qp_max, STALL_CYCLES, target - pixels,
                         longint'(slice_width) * longint'(picture_height)));
        return;
      end
    end
    if (pixels > target) report($sformatf("picture %0d gave %0d pixels too many", picture, pixels - target));
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test entropy_random, %0d pictures of random mux words", PICTURES);
    choose_parameters(1);
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
    for (int picture = 0; picture < PICTURES && errors == 0; picture++) run_picture(picture);
    repeat (20) @(negedge clk);
    $display("FIGURE pictures %0d", PICTURES);
    $display("FIGURE groups %0d", groups);
    $display("FIGURE pixels %0d", pixels);
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test entropy_random", errors);
    $finish;
  end

endmodule
