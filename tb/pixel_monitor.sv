`timescale 1ns/1ps

module pixel_monitor #(
  parameter int SLICE_COUNT = 4,
  parameter int DEPTH = 65536
) (
  input  logic                      pixel_clk,
  input  logic                      pixel_rst_n,
  input  logic [SLICE_COUNT-1:0]    pix_valid,
  output logic [SLICE_COUNT-1:0]    pix_ready,
  input  logic [30*SLICE_COUNT-1:0] pix_data,
  input  logic [SLICE_COUNT-1:0]    pix_first,
  input  logic [SLICE_COUNT-1:0]    pix_line_end,
  input  logic [SLICE_COUNT-1:0]    pix_concealed
);

  localparam int FIRST_BIT = 30;
  localparam int LINE_END_BIT = 31;
  localparam int CONCEALED_BIT = 32;
  localparam int EXTRA_LIMIT = 8;
  localparam int PRINT_LIMIT = 12;

  typedef enum int {RESYNC_NONE, RESYNC_STRICT, RESYNC_LENIENT} resync_t;

  logic [35:0] case_pixels [SLICE_COUNT][DEPTH];
  int          case_count [SLICE_COUNT] = '{default: 0};
  logic [35:0] expected [SLICE_COUNT][DEPTH];
  int          expected_count [SLICE_COUNT] = '{default: 0};
  int          received [SLICE_COUNT] = '{default: 0};

  int          pixels [SLICE_COUNT] = '{default: 0};
  int          lines [SLICE_COUNT] = '{default: 0};
  realtime     first_time [SLICE_COUNT][64];
  int          first_count [SLICE_COUNT] = '{default: 0};
  realtime     last_take_time = 0;
  realtime     take_time [SLICE_COUNT];

  // each picture appended to the expected pixels, with the case load it came from
  int          generation = 0;
  int          copy_picture [$];
  int          copy_generation [$];
  int          copy_start [$];
  int          copy_count [$];
  int          copy_width [$];

  resync_t     resync [SLICE_COUNT] = '{default: RESYNC_NONE};
  int          extra_pixels [SLICE_COUNT] = '{default: 0};
  int          resync_floor [SLICE_COUNT] = '{default: 0};

  bit          active = 0;
  int          reset_cycles = 2;
  bit          hold_all = 0;
  int          hold_from [SLICE_COUNT] = '{default: -1};
  int          hold_percent = 0;
  int          stall_left [SLICE_COUNT] = '{default: 0};
  int          errors = 0;
  int          printed = 0;

  logic [SLICE_COUNT-1:0] held_valid = '0;
  logic [35:0]            held_pixel [SLICE_COUNT];
  int                     after_reset = 0;

  initial pix_ready = '1;

  function automatic void report(input string message);
    errors++;
    if (printed < PRINT_LIMIT) $display("error: %0t pixel: %s", $realtime, message);
    printed++;
  endfunction

  function automatic logic [35:0] port_pixel(input int s);
    return {3'b000, pix_concealed[s], pix_line_end[s], pix_first[s], pix_data[30*s +: 30]};
  endfunction

  function automatic string describe(input logic [35:0] pixel);
    return $sformatf("R %03h G %03h B %03h first %b end %b concealed %b",
                     pixel[29:20], pixel[19:10], pixel[9:0],
                     pixel[FIRST_BIT], pixel[LINE_END_BIT], pixel[CONCEALED_BIT]);
  endfunction

  // case files

  task automatic load_stripe(input string file, input int s, input int count);
    logic [35:0] buffer [DEPTH];
    int lines_read;

    if (count > DEPTH) begin
      report($sformatf("%s holds %0d pixels, more than the bench's %0d", file, count, DEPTH));
      count = DEPTH;
    end
    for (int i = 0; i < DEPTH; i++) buffer[i] = '1;
    $readmemh(file, buffer);
    lines_read = 0;
    while (lines_read < DEPTH && buffer[lines_read][35] === 1'b0) lines_read++;
    if (lines_read != count) report($sformatf("%s has %0d pixels, meta.hex says %0d", file, lines_read, count));
    for (int i = 0; i < count; i++) case_pixels[s][i] = buffer[i];
    case_count[s] = count;
  endtask

  function automatic void clear_stream();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      expected_count[s] = 0;
      received[s] = 0;
    end
  endfunction

  function automatic void clear_counts();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      pixels[s] = 0;
      lines[s] = 0;
      first_count[s] = 0;
    end
  endfunction

  function automatic void append_range(input int s, input int start, input int count);
    for (int i = 0; i < count; i++) begin
      if (expected_count[s] < DEPTH) expected[s][expected_count[s]] = case_pixels[s][start + i];
      expected_count[s]++;
    end
  endfunction

  function automatic void record_copy(input int picture);
    copy_picture.push_back(picture);
    copy_generation.push_back(generation);
    copy_start.push_back(expected_count[0]);
    copy_count.push_back(picture_start(0, picture + 1) - picture_start(0, picture));
    copy_width.push_back(line_width(0, picture));
  endfunction

  // the latest copy of a picture of the current case, or -1
  function automatic int latest_copy(input int picture);
    for (int k = copy_picture.size() - 1; k >= 0; k--) begin
      if (copy_picture[k] == picture && copy_generation[k] == generation) return k;
    end
    return -1;
  endfunction

  function automatic void append_case();
    int pictures = 0;
    while (picture_start(0, pictures) < case_count[0]) pictures++;
    for (int p = 0; p < pictures; p++) append_picture(p);
  endfunction

  function automatic int picture_start(input int s, input int picture);
    int seen = 0;
    for (int i = 0; i < case_count[s]; i++) begin
      if (case_pixels[s][i][FIRST_BIT]) begin
        if (seen == picture) return i;
        seen++;
      end
    end
    return case_count[s];
  endfunction

  function automatic void append_picture(input int picture);
    record_copy(picture);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      int start = picture_start(s, picture);
      int stop = picture_start(s, picture + 1);
      append_range(s, start, stop - start);
    end
  endfunction

  function automatic int line_width(input int s, input int picture);
    int start = picture_start(s, picture);
    for (int i = start; i < case_count[s]; i++) begin
      if (case_pixels[s][i][LINE_END_BIT]) return i - start + 1;
    end
    return 0;
  endfunction

  function automatic int picture_pixels(input int picture);
    return picture_start(0, picture + 1) - picture_start(0, picture);
  endfunction

  function automatic bit done();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (received[s] < expected_count[s]) return 0;
    end
    return 1;
  endfunction

  function automatic int missing();
    int total = 0;
    for (int s = 0; s < SLICE_COUNT; s++) total += expected_count[s] - received[s];
    return total;
  endfunction

  // After a core reset the next picture shown is one appended after it, so
  // the lenient resync skips every picture appended before.
  function automatic void resync_after_reset(input bit strict);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      resync[s] = strict ? RESYNC_STRICT : RESYNC_LENIENT;
      resync_floor[s] = strict ? 0 : expected_count[s];
      extra_pixels[s] = 0;
    end
    held_valid = '0;
  endfunction

  function automatic bit skip_to_picture(input int s);
    int next = received[s] > resync_floor[s] ? received[s] : resync_floor[s];
    while (next < expected_count[s] && !expected[s][next][FIRST_BIT]) next++;
    if (next >= expected_count[s]) return 0;
    received[s] = next;
    return 1;
  endfunction

  // scoreboard

  task automatic take_pixel(input int s);
    logic [35:0] pixel = port_pixel(s);

    if (resync[s] == RESYNC_STRICT) begin
      if (!pixel[FIRST_BIT]) report($sformatf("stripe %0d shows a pixel without pix_first after a pixel reset: %s", s, describe(pixel)));
      resync[s] = RESYNC_NONE;
      if (!skip_to_picture(s)) report($sformatf("stripe %0d shows a picture that the bench did not send", s));
    end else if (resync[s] == RESYNC_LENIENT) begin
      if (pixel[FIRST_BIT]) begin
        resync[s] = RESYNC_NONE;
        if (!skip_to_picture(s)) report($sformatf("stripe %0d shows a picture that the bench did not send", s));
      end else begin
        extra_pixels[s]++;
        if (extra_pixels[s] > EXTRA_LIMIT) report($sformatf("stripe %0d shows %0d pixels of the old picture after a core reset", s, extra_pixels[s]));
      end
    end

    if (received[s] >= expected_count[s]) begin
      report($sformatf("stripe %0d shows an unexpected pixel %0d: %s", s, received[s], describe(pixel)));
    end else if (pixel !== expected[s][received[s]]) begin
      report($sformatf("stripe %0d pixel %0d: got %s, expected %s", s, received[s], describe(pixel), describe(expected[s][received[s]])));
    end
    received[s]++;
    take_time[s] = $realtime;
    pixels[s]++;
    if (pixel[LINE_END_BIT]) lines[s]++;
    if (pixel[FIRST_BIT]) begin
      if (first_count[s] < 64) first_time[s][first_count[s]] = $realtime;
      first_count[s]++;
    end
    last_take_time = $realtime;
  endtask

  always @(posedge pixel_clk) begin
    if (pixel_rst_n !== 1'b1) after_reset = reset_cycles;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (!active) continue;

      if (pixel_rst_n !== 1'b1 || after_reset > 0) begin
        if (pix_valid[s] !== 1'b0) report($sformatf("stripe %0d offers a pixel while the pixel side is in reset", s));
        held_valid[s] = 0;
        continue;
      end

      if (held_valid[s] && resync[s] != RESYNC_LENIENT) begin
        if (pix_valid[s] !== 1'b1) report($sformatf("stripe %0d withdrew a pixel that was not taken", s));
        else if (port_pixel(s) !== held_pixel[s]) report($sformatf("stripe %0d changed a held pixel: %s, was %s", s, describe(port_pixel(s)), describe(held_pixel[s])));
      end

      if (pix_valid[s] === 1'b1 && pix_ready[s] === 1'b1) take_pixel(s);
      else if (pix_valid[s] !== 1'b0 && pix_valid[s] !== 1'b1) report($sformatf("stripe %0d pix_valid is unknown", s));

      held_valid[s] = pix_valid[s] === 1'b1 && pix_ready[s] === 1'b0;
      held_pixel[s] = port_pixel(s);
    end
    if (pixel_rst_n === 1'b1 && after_reset > 0) after_reset--;

    #1;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (hold_all || (hold_from[s] >= 0 && received[s] >= hold_from[s])) begin
        pix_ready[s] <= 1'b0;
      end else if (hold_percent == 0) begin
        pix_ready[s] <= 1'b1;
      end else if (stall_left[s] > 0) begin
        stall_left[s]--;
        pix_ready[s] <= 1'b0;
      end else if ($urandom_range(99) < hold_percent) begin
        stall_left[s] = $urandom_range(15);
        pix_ready[s] <= 1'b0;
      end else begin
        pix_ready[s] <= 1'b1;
      end
    end
  end

endmodule
