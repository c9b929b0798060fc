module slice_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [10:0] slice_width,
  input  logic [10:0] picture_height,
  input  logic [10:0] slice_height,
  input  logic [3:0]  bits_per_pixel,
  input  logic        wide_components,
  input  logic [3:0]  qp_init,
  input  logic [3:0]  qp_max,
  input  logic [15:0] rc_lo,
  input  logic [15:0] rc_floor,
  input  logic [15:0] rc_hi,
  input  logic [15:0] rc_hi2,
  input  logic [15:0] rc_panic,
  input  logic [7:0]  chunk_words,
  input  logic        picture_start,
  input  logic        framing_lost,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_error,
  input  logic        word_chunk_end,
  output logic        word_ready,
  output logic        picture_written,

  output logic        count_pixel,
  output logic        count_cycle,
  output logic        count_wait,
  output logic        count_line,
  output logic        count_error,
  output logic        count_conceal_line,
  output logic        count_overrun,

  input  logic        pixel_clk,
  input  logic        pixel_rst_n,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [29:0] pix_data,
  output logic        pix_first,
  output logic        pix_line_end,
  output logic        pix_concealed,

  input  logic        bist_enable,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [31:0] bist_signature
);

  // input to core
  logic        entry_valid;
  logic [31:0] entry_data;
  logic        entry_ready;
  logic [17:0] slice_start_word;
  logic [17:0] slice_words;
  logic        slice_done;
  logic        decode_stop;
  logic        preload_valid;
  logic [31:0] preload_data;
  logic        preload_ready;

  // input to lines
  logic [17:0] verified_words;
  logic        failure_valid;
  logic [17:0] failure_word;
  logic [17:0] failure_slice_end;
  logic        failure_pop;
  logic        picture_lost;

  // memory bist
  logic             rate_bist_men;
  logic             rate_bist_wen_a;
  logic             rate_bist_ren_b;
  logic [7:0]       rate_bist_addr;
  logic [31:0]      rate_bist_din;
  logic [31:0]      rate_bist_dout;
  logic [3:0]       line_bist_men;
  logic [3:0]       line_bist_wen;
  logic [3:0]       line_bist_ren;
  logic [3:0][8:0]  line_bist_addr;
  logic [3:0][63:0] line_bist_din;
  logic [3:0][63:0] line_bist_dout;

  slice_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .picture_start     (picture_start),
    .framing_lost      (framing_lost),
    .chunk_words       (chunk_words),
    .slice_height      (slice_height),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_error        (word_error),
    .word_chunk_end    (word_chunk_end),
    .word_ready        (word_ready),
    .entry_valid       (entry_valid),
    .entry_data        (entry_data),
    .entry_ready       (entry_ready),
    .slice_start_word  (slice_start_word),
    .slice_words       (slice_words),
    .slice_done        (slice_done),
    .preload_valid     (preload_valid),
    .preload_data      (preload_data),
    .preload_ready     (preload_ready),
    .verified_words    (verified_words),
    .failure_valid     (failure_valid),
    .failure_word      (failure_word),
    .failure_slice_end (failure_slice_end),
    .failure_pop       (failure_pop),
    .picture_lost      (picture_lost),
    .count_error       (count_error),
    .bist_enable       (bist_enable),
    .bist_men          (rate_bist_men),
    .bist_wen_a        (rate_bist_wen_a),
    .bist_ren_b        (rate_bist_ren_b),
    .bist_address      (rate_bist_addr),
    .bist_data         (rate_bist_din),
    .bist_read_data    (rate_bist_dout)
  );

  // demux to entropy
  logic [2:0]   mux_word_count;
  logic [47:0]  mux_word_0;
  logic [47:0]  mux_word_1;
  logic [47:0]  mux_word_2;
  logic [1:0]   mux_word_take;
  logic [17:0]  slice_base_word;
  logic [287:0] fill_words;

  // the core stops only once the shell has reached the verified limit after lost framing
  slice_demux u_demux (
    .clk              (clk),
    .rst_n            (rst_n),
    .picture_start    (picture_start),
    .framing_lost     (decode_stop),
    .slice_done       (slice_done),
    .chunk_words      (chunk_words),
    .slice_height     (slice_height),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .entry_ready      (entry_ready),
    .slice_start_word (slice_start_word),
    .preload_valid    (preload_valid),
    .preload_data     (preload_data),
    .preload_ready    (preload_ready),
    .mux_word_count   (mux_word_count),
    .mux_word_0       (mux_word_0),
    .mux_word_1       (mux_word_1),
    .mux_word_2       (mux_word_2),
    .mux_word_take    (mux_word_take),
    .slice_base_word  (slice_base_word),
    .fill_words       (fill_words)
  );

  // entropy, rate control and reconstruction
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
  logic                  group_overrun;
  logic                  group_slice_first;
  logic                  group_early;
  logic                  group_line_start;
  logic                  group_first_line;
  logic                  group_slice_last;

  slice_entropy u_entropy (
    .clk               (clk),
    .rst_n             (rst_n),
    .picture_start     (picture_start),
    .framing_lost      (decode_stop),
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
    .slice_base_word   (slice_base_word),
    .slice_words       (slice_words),
    .fill_ready        (preload_ready),
    .fill_words        (fill_words),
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
    .group_overrun     (group_overrun),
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

  // reconstruction to lines
  logic        above_valid;
  logic [31:0] above_data;
  logic        above_take;
  logic        pixel_valid;
  logic [31:0] pixel_data;
  logic [17:0] pixel_mark;
  logic        pixel_overrun;
  logic        pixel_ready;
  logic        slice_abort;

  slice_reconstruct u_reconstruct (
    .clk               (clk),
    .rst_n             (rst_n),
    .picture_start     (picture_start),
    .framing_lost      (decode_stop),
    .wide_components   (wide_components),
    .group_valid       (group_valid),
    .group_take        (group_take),
    .group_history     (group_history),
    .group_residuals   (group_residuals),
    .group_qp          (group_qp),
    .group_mark        (group_mark),
    .group_overrun     (group_overrun),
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
    .pixel_overrun     (pixel_overrun),
    .pixel_ready       (pixel_ready),
    .slice_abort       (slice_abort),
    .slice_done        (slice_done)
  );

  // lines to output
  logic        output_valid;
  logic [10:0] output_width;
  logic        output_wide;
  logic        output_first;
  logic [10:0] output_conceal_start;
  logic        output_read;
  logic [8:0]  output_address;
  logic [63:0] output_data;
  logic        output_data_valid;
  logic        output_release;

  slice_lines u_lines (
    .clk                  (clk),
    .rst_n                (rst_n),
    .picture_start        (picture_start),
    .picture_lost         (picture_lost),
    .slice_width          (slice_width),
    .picture_height       (picture_height),
    .slice_height         (slice_height),
    .chunk_words          (chunk_words),
    .wide_components      (wide_components),
    .above_valid          (above_valid),
    .above_data           (above_data),
    .above_take           (above_take),
    .pixel_valid          (pixel_valid),
    .pixel_data           (pixel_data),
    .pixel_mark           (pixel_mark),
    .pixel_overrun        (pixel_overrun),
    .pixel_ready          (pixel_ready),
    .slice_abort          (slice_abort),
    .slice_done           (slice_done),
    .decode_stop          (decode_stop),
    .verified_words       (verified_words),
    .failure_valid        (failure_valid),
    .failure_word         (failure_word),
    .failure_slice_end    (failure_slice_end),
    .failure_pop          (failure_pop),
    .output_valid         (output_valid),
    .output_width         (output_width),
    .output_wide          (output_wide),
    .output_first         (output_first),
    .output_conceal_start (output_conceal_start),
    .output_read          (output_read),
    .output_address       (output_address),
    .output_data          (output_data),
    .output_data_valid    (output_data_valid),
    .output_release       (output_release),
    .picture_written      (picture_written),
    .count_pixel          (count_pixel),
    .count_cycle          (count_cycle),
    .count_wait           (count_wait),
    .count_line           (count_line),
    .count_conceal_line   (count_conceal_line),
    .count_overrun        (count_overrun),
    .bist_enable          (bist_enable),
    .bist_men             (line_bist_men),
    .bist_wen             (line_bist_wen),
    .bist_ren             (line_bist_ren),
    .bist_address         (line_bist_addr),
    .bist_data            (line_bist_din),
    .bist_read_data       (line_bist_dout)
  );

  slice_output u_output (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .pixel_clk            (pixel_clk),
    .pixel_rst_n          (pixel_rst_n),
    .output_valid         (output_valid),
    .output_width         (output_width),
    .output_wide          (output_wide),
    .output_first         (output_first),
    .output_conceal_start (output_conceal_start),
    .output_read          (output_read),
    .output_address       (output_address),
    .output_data          (output_data),
    .output_data_valid    (output_data_valid),
    .output_release       (output_release),
    .pix_valid            (pix_valid),
    .pix_ready            (pix_ready),
    .pix_data             (pix_data),
    .pix_first            (pix_first),
    .pix_line_end         (pix_line_end),
    .pix_concealed        (pix_concealed)
  );

  mbist_sequencer u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .bist_enable     (bist_enable),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_signature  (bist_signature),
    .rate_bist_men   (rate_bist_men),
    .rate_bist_wen_a (rate_bist_wen_a),
    .rate_bist_ren_b (rate_bist_ren_b),
    .rate_bist_addr  (rate_bist_addr),
    .rate_bist_din   (rate_bist_din),
    .rate_bist_dout  (rate_bist_dout),
    .line_bist_men   (line_bist_men),
    .line_bist_wen   (line_bist_wen),
    .line_bist_ren   (line_bist_ren),
    .line_bist_addr  (line_bist_addr),
    .line_bist_din   (line_bist_din),
    .line_bist_dout  (line_bist_dout)
  );

endmodule
