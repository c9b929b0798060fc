module hawkfish_dsc #(
  parameter int SLICE_COUNT = 3
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      pixel_clk,
  input  logic                      pixel_rst_n,

  input  logic                      link_valid,
  input  logic [63:0]               link_data,
  input  logic                      link_first,
  input  logic                      link_last,
  input  logic                      link_error,
  output logic                      link_ready,

  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [11:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_irq,

  output logic [SLICE_COUNT-1:0]    pix_valid,
  input  logic [SLICE_COUNT-1:0]    pix_ready,
  output logic [30*SLICE_COUNT-1:0] pix_data,
  output logic [SLICE_COUNT-1:0]    pix_first,
  output logic [SLICE_COUNT-1:0]    pix_line_end,
  output logic [SLICE_COUNT-1:0]    pix_concealed,

  input  logic                      test_mode,
  input  logic                      scan_enable,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out,
  input  logic                      scan_clk_0,
  input  logic                      scan_clk_1,
  input  logic                      scan_clk_2,
  input  logic                      scan_clk_3,

  input  logic                      tck,
  input  logic                      tms,
  input  logic                      tdi,
  input  logic                      trst_n,
  output logic                      tdo
);

  if (SLICE_COUNT < 2 || SLICE_COUNT > 4) begin : gen_slice_count_check
    $error("SLICE_COUNT must be 2, 3 or 4");
  end

  // group and pixel clocks
  logic [3:0] scan_clock;
  logic [3:0] group_clock;
  logic       pixel_clock;

  assign scan_clock = {scan_clk_3, scan_clk_2, scan_clk_1, scan_clk_0};

  // the register port, the test controller and the pixel side share the group that no slice
  // takes, so that the four stagger groups stay near equal in size
  localparam int SHARED_GROUP = (SLICE_COUNT == 4) ? 1 : 3;

  for (genvar g = 0; g < 4; g++) begin : gen_group
    clock_mux u_group_clock_mux (
      .clk_0   (core_clk),
      .clk_1   (scan_clock[g]),
      .select  (test_mode),
      .clk_out (group_clock[g])
    );
  end

  clock_mux u_pixel_clock_mux (
    .clk_0   (pixel_clk),
    .clk_1   (scan_clock[SHARED_GROUP]),
    .select  (test_mode),
    .clk_out (pixel_clock)
  );

  // resets
  logic core_reset_n;
  logic pixel_reset_n;
  logic tap_reset_n;

  reset_sync u_core_reset (
    .clk        (group_clock[SHARED_GROUP]),
    .port_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_reset_n)
  );

  reset_sync u_pixel_reset (
    .clk        (pixel_clock),
    .port_rst_n (pixel_rst_n),
    .test_mode  (test_mode),
    .rst_n      (pixel_reset_n)
  );

  reset_sync u_tap_reset (
    .clk        (tck),
    .port_rst_n (trst_n),
    .test_mode  (test_mode),
    .rst_n      (tap_reset_n)
  );

  // scan ports
  // the chain ends are connected to scan_out after placement, each behind an and with test_mode.
  // until then the outputs are tied low, and scan_in and scan_enable have no load.
  assign scan_out = '0;

  // link input and router
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_first;
  logic        input_last;
  logic        input_error;
  logic        input_take;
  logic        first_taken;

  link_input u_link (
    .clk           (group_clock[0]),
    .rst_n         (core_reset_n),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_first    (link_first),
    .link_last     (link_last),
    .link_error    (link_error),
    .link_ready    (link_ready),
    .input_valid   (input_valid),
    .input_data    (input_data),
    .input_first   (input_first),
    .input_last    (input_last),
    .input_error   (input_error),
    .input_take    (input_take),
    .first_taken   (first_taken)
  );

  logic                   enable;
  logic                   picture_take;
  logic                   picture_start;
  logic                   framing_lost;
  logic [SLICE_COUNT-1:0] word_valid;
  logic [63:0]            word_data;
  logic                   word_error;
  logic                   word_chunk_end;
  logic [SLICE_COUNT-1:0] word_ready;
  logic [SLICE_COUNT-1:0] picture_written;
  logic [SLICE_COUNT-1:0] lost_error_event;
  logic                   busy;
  logic                   picture_done;
  logic                   stray_event;
  logic                   chunk_error_event;

  logic [10:0] slice_width;
  logic [10:0] picture_height;
  logic [10:0] slice_height;
  logic [3:0]  bits_per_pixel;
  logic        wide_components;
  logic [3:0]  qp_init;
  logic [3:0]  qp_max;
  logic [15:0] rc_lo;
  logic [15:0] rc_floor;
  logic [15:0] rc_hi;
  logic [15:0] rc_hi2;
  logic [15:0] rc_panic;
  logic [7:0]  chunk_words;

  chunk_router #(
    .SLICE_COUNT (SLICE_COUNT)
  ) u_router (
    .clk               (group_clock[0]),
    .rst_n             (core_reset_n),
    .enable            (enable),
    .chunk_words       (chunk_words),
    .picture_height    (picture_height),
    .input_valid       (input_valid),
    .input_data        (input_data),
    .input_first       (input_first),
    .input_last        (input_last),
    .input_error       (input_error),
    .input_take        (input_take),
    .picture_take      (picture_take),
    .picture_start     (picture_start),
    .framing_lost      (framing_lost),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_error        (word_error),
    .word_chunk_end    (word_chunk_end),
    .word_ready        (word_ready),
    .picture_written   (picture_written),
    .busy              (busy),
    .picture_done      (picture_done),
    .stray_event       (stray_event),
    .chunk_error_event (chunk_error_event),
    .lost_error_event  (lost_error_event)
  );

  // registers and counters
  logic [SLICE_COUNT-1:0] count_pixel;
  logic [SLICE_COUNT-1:0] count_cycle;
  logic [SLICE_COUNT-1:0] count_wait;
  logic [SLICE_COUNT-1:0] count_line;
  logic [SLICE_COUNT-1:0] count_error;
  logic [SLICE_COUNT-1:0] count_conceal_line;
  logic [SLICE_COUNT-1:0] count_overrun;

  config_regs #(
    .SLICE_COUNT (SLICE_COUNT)
  ) u_config (
    .clk                (group_clock[SHARED_GROUP]),
    .rst_n              (core_reset_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .cfg_irq            (cfg_irq),
    .first_taken        (first_taken),
    .picture_take       (picture_take),
    .picture_start      (picture_start),
    .picture_done       (picture_done),
    .busy               (busy),
    .stray_event        (stray_event),
    .framing_event      (framing_lost),
    .chunk_error_event  (chunk_error_event),
    .enable             (enable),
    .slice_width        (slice_width),
    .picture_height     (picture_height),
    .slice_height       (slice_height),
    .bits_per_pixel     (bits_per_pixel),
    .wide_components    (wide_components),
    .qp_init            (qp_init),
    .qp_max             (qp_max),
    .rc_lo              (rc_lo),
    .rc_floor           (rc_floor),
    .rc_hi              (rc_hi),
    .rc_hi2             (rc_hi2),
    .rc_panic           (rc_panic),
    .chunk_words        (chunk_words),
    .count_pixel        (count_pixel),
    .count_cycle        (count_cycle),
    .count_wait         (count_wait),
    .count_line         (count_line),
    .count_error        (count_error | lost_error_event),
    .count_conceal_line (count_conceal_line),
    .count_overrun      (count_overrun)
  );

  // test access port and memory bist control
  logic                         bist_enable;
  logic [SLICE_COUNT-1:0]       bist_start;
  logic [SLICE_COUNT-1:0]       bist_done;
  logic [SLICE_COUNT-1:0]       bist_fail;
  logic [SLICE_COUNT-1:0][31:0] bist_signature;

  test_controller #(
    .SLICE_COUNT (SLICE_COUNT)
  ) u_test (
    .tck            (tck),
    .tap_rst_n      (tap_reset_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .clk            (group_clock[SHARED_GROUP]),
    .rst_n          (core_reset_n),
    .bist_enable    (bist_enable),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_signature (bist_signature)
  );

  // slice decoders
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : gen_slice
    slice_decoder u_slice (
      .clk                (group_clock[s]),
      .rst_n              (core_reset_n),
      .test_mode          (test_mode),
      .slice_width        (slice_width),
      .picture_height     (picture_height),
      .slice_height       (slice_height),
      .bits_per_pixel     (bits_per_pixel),
      .wide_components    (wide_components),
      .qp_init            (qp_init),
      .qp_max             (qp_max),
      .rc_lo              (rc_lo),
      .rc_floor           (rc_floor),
      .rc_hi              (rc_hi),
      .rc_hi2             (rc_hi2),
      .rc_panic           (rc_panic),
      .chunk_words        (chunk_words),
      .picture_start      (picture_start),
      .framing_lost       (framing_lost),
      .word_valid         (word_valid[s]),
      .word_data          (word_data),
      .word_error         (word_error),
      .word_chunk_end     (word_chunk_end),
      .word_ready         (word_ready[s]),
      .picture_written    (picture_written[s]),
      .count_pixel        (count_pixel[s]),
      .count_cycle        (count_cycle[s]),
      .count_wait         (count_wait[s]),
      .count_line         (count_line[s]),
      .count_error        (count_error[s]),
      .count_conceal_line (count_conceal_line[s]),
      .count_overrun      (count_overrun[s]),
      .pixel_clk          (pixel_clock),
      .pixel_rst_n        (pixel_reset_n),
      .pix_valid          (pix_valid[s]),
      .pix_ready          (pix_ready[s]),
      .pix_data           (pix_data[30*s +: 30]),
      .pix_first          (pix_first[s]),
      .pix_line_end       (pix_line_end[s]),
      .pix_concealed      (pix_concealed[s]),
      .bist_enable        (bist_enable),
      .bist_start         (bist_start[s]),
      .bist_done          (bist_done[s]),
      .bist_fail          (bist_fail[s]),
      .bist_signature     (bist_signature[s])
    );
  end

endmodule
