module config_regs #(
  parameter int SLICE_COUNT = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  output logic                   cfg_irq,

  input  logic                   first_taken,
  input  logic                   picture_take,
  input  logic                   picture_start,
  input  logic                   picture_done,
  input  logic                   busy,
  input  logic                   stray_event,
  input  logic                   framing_event,
  input  logic                   chunk_error_event,
  output logic                   enable,

  output logic [10:0]            slice_width,
  output logic [10:0]            picture_height,
  output logic [10:0]            slice_height,
  output logic [3:0]             bits_per_pixel,
  output logic                   wide_components,
  output logic [3:0]             qp_init,
  output logic [3:0]             qp_max,
  output logic [15:0]            rc_lo,
  output logic [15:0]            rc_floor,
  output logic [15:0]            rc_hi,
  output logic [15:0]            rc_hi2,
  output logic [15:0]            rc_panic,
  output logic [7:0]             chunk_words,

  input  logic [SLICE_COUNT-1:0] count_pixel,
  input  logic [SLICE_COUNT-1:0] count_cycle,
  input  logic [SLICE_COUNT-1:0] count_wait,
  input  logic [SLICE_COUNT-1:0] count_line,
  input  logic [SLICE_COUNT-1:0] count_error,
  input  logic [SLICE_COUNT-1:0] count_conceal_line,
  input  logic [SLICE_COUNT-1:0] count_overrun
);

  localparam logic [31:0] BLOCK_ID = 32'h4846_4443;
  localparam int COUNTERS = 6;

  typedef struct packed {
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
  } parameter_set_t;

  localparam parameter_set_t RESET_SET = '{
    slice_width:     11'd960,
    picture_height:  11'd1440,
    slice_height:    11'd8,
    bits_per_pixel:  4'd8,
    wide_components: 1'b0,
    qp_init:         4'd6,
    qp_max:          4'd8,
    rc_lo:           16'hFDB8,
    rc_floor:        16'hFD88,
    rc_hi:           16'hFDE8,
    rc_hi2:          16'hFE08,
    rc_panic:        16'hFE28,
    chunk_words:     8'd120
  };

  // port registers
  logic        request;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_word <= 10'd0;
      request_data <= 32'd0;
    end else begin
      request <= cfg_req;
      request_write <= cfg_write;
      request_word <= cfg_addr[11:2];
      request_data <= cfg_wdata;
    end
  end

  // request acceptance
  // the requester holds a request until it sees cfg_ack, so the three cycles after a take are ignored
  logic take;
  logic write;
  logic read;
  logic answer_pending;
  logic answer_read;
  logic answer_wait;
  logic [31:0] answer_data;
  logic [31:0] read_data;

  assign take = request && !answer_pending && !cfg_ack && !answer_wait;
  assign write = take && request_write;
  assign read = take && !request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
      answer_read <= 1'b0;
      answer_data <= 32'd0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
      answer_wait <= 1'b0;
    end else begin
      answer_pending <= take;
      answer_read <= read;
      answer_data <= read_data;
      cfg_ack <= answer_pending;
      cfg_rdata <= (answer_pending && answer_read) ? answer_data : 32'd0;
      answer_wait <= cfg_ack;
    end
  end

  // address decode
  logic select_ctrl;
  logic select_irq_status;
  logic select_irq_enable;
  logic select_picture;
  logic select_slice;
  logic select_rate_qp;
  logic select_rate_low;
  logic select_rate_high;
  logic select_rate_panic;

  assign select_ctrl = (request_word == 10'h004);
  assign select_irq_status = (request_word == 10'h006);
  assign select_irq_enable = (request_word == 10'h007);
  assign select_picture = (request_word == 10'h008);
  assign select_slice = (request_word == 10'h009);
  assign select_rate_qp = (request_word == 10'h00A);
  assign select_rate_low = (request_word == 10'h00B);
  assign select_rate_high = (request_word == 10'h00C);
  assign select_rate_panic = (request_word == 10'h00D);

  // staged parameters
  parameter_set_t staged;
  parameter_set_t armed;
  parameter_set_t current;
  logic [14:0] staged_bits;

  assign staged_bits = staged.slice_width * staged.bits_per_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= RESET_SET;
    end else begin
      if (write && select_picture) begin
        staged.slice_width <= request_data[10:0];
        staged.picture_height <= request_data[26:16];
      end
      if (write && select_slice) begin
        staged.slice_height <= request_data[10:0];
        staged.bits_per_pixel <= request_data[19:16];
        staged.wide_components <= request_data[24];
      end
      if (write && select_rate_qp) begin
        staged.qp_init <= request_data[3:0];
        staged.qp_max <= request_data[11:8];
      end
      if (write && select_rate_low) begin
        staged.rc_lo <= request_data[15:0];
        staged.rc_floor <= request_data[31:16];
      end
      if (write && select_rate_high) begin
        staged.rc_hi <= request_data[15:0];
        staged.rc_hi2 <= request_data[31:16];
      end
      if (write && select_rate_panic) begin
        staged.rc_panic <= request_data[15:0];
      end
      // the chunk size follows a write one cycle late, which the spacing of requests covers
      staged.chunk_words <= 8'((staged_bits + 15'd63) >> 6);
    end
  end

  // control, apply and picture copy
  // a link_first word copies the armed set in the cycle after the port takes it, and the armed set
  // changes one cycle after APPLY is taken, so a word taken in the same cycle as the APPLY still
  // copies the set armed before it
  logic apply;
  logic apply_delayed;
  logic clear;
  logic armed_flag;

  assign apply = write && select_ctrl && request_data[1];
  assign clear = write && select_ctrl && request_data[2];

  // sets of waiting link_first words
  // the input queue holds two words, so at most two link_first words wait for the router.
  // a set stays in its slot until its picture starts, which keeps picture_take off the slots' enables
  parameter_set_t waiting [2];
  logic [1:0]     waiting_valid;
  logic           waiting_head;
  logic           waiting_slot;
  logic           head_valid;
  logic           waiting_push;
  logic           waiting_pop;

  assign head_valid = waiting_valid[waiting_head];
  assign waiting_slot = waiting_head ^ head_valid;
  assign waiting_pop = picture_take && head_valid;
  assign waiting_push = first_taken && (head_valid || !picture_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      apply_delayed <= 1'b0;
      armed <= RESET_SET;
      current <= RESET_SET;
      armed_flag <= 1'b0;
      waiting_valid <= 2'b00;
      waiting_head <= 1'b0;
    end else begin
      if (write && select_ctrl) begin
        enable <= request_data[0];
      end
      apply_delayed <= apply;
      if (apply_delayed) begin
        armed <= staged;
      end
      if (picture_take) begin
        current <= head_valid ? waiting[waiting_head] : armed;
      end
      if (waiting_pop) begin
        waiting_valid[waiting_head] <= 1'b0;
        waiting_head <= !waiting_head;
      end
      if (waiting_push) begin
        waiting_valid[waiting_slot] <= 1'b1;
      end
      if (apply_delayed) begin
        armed_flag <= 1'b1;
      end else if (first_taken) begin
        armed_flag <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_taken) begin
      waiting[waiting_slot] <= armed;
    end
  end

  assign slice_width = current.slice_width;
  assign picture_height = current.picture_height;
  assign slice_height = current.slice_height;
  assign bits_per_pixel = current.bits_per_pixel;
  assign wide_components = current.wide_components;
  assign qp_init = current.qp_init;
  assign qp_max = current.qp_max;
  assign rc_lo = current.rc_lo;
  assign rc_floor = current.rc_floor;
  assign rc_hi = current.rc_hi;
  assign rc_hi2 = current.rc_hi2;
  assign rc_panic = current.rc_panic;
  assign chunk_words = current.chunk_words;

  // slice overruns, kept apart from the first counters and interrupts
  logic                   overrun_event;
  logic                   overrun_flag;
  logic                   overrun_irq;
  logic                   overrun_irq_enable;
  logic [SLICE_COUNT-1:0] overrun_staged;
  logic                   overrun_start;
  logic [15:0]            overrun_count [SLICE_COUNT];

  assign overrun_event = |overrun_staged;

  // status and interrupts
  logic       stray_flag;
  logic       framing_flag;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_event;
  logic [3:0] irq_clear;

  assign irq_event = {stray_event, framing_event, chunk_error_event, picture_done};
  assign irq_clear = (write && select_irq_status) ? request_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_flag <= 1'b0;
      framing_flag <= 1'b0;
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      cfg_irq <= 1'b0;
    end else begin
      // stray and framing events are registered a cycle after the router's decision, as
      // picture_start is, so the start clears every event from before it
      if (stray_event) begin
        stray_flag <= 1'b1;
      end else if (picture_start) begin
        stray_flag <= 1'b0;
      end
      if (framing_event) begin
        framing_flag <= 1'b1;
      end else if (picture_start) begin
        framing_flag <= 1'b0;
      end
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (write && select_irq_enable) begin
        irq_enable <= request_data[3:0];
      end
      cfg_irq <= |(irq_status & irq_enable) | (overrun_irq & overrun_irq_enable);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_staged <= '0;
      overrun_start <= 1'b0;
      overrun_flag <= 1'b0;
      overrun_irq <= 1'b0;
      overrun_irq_enable <= 1'b0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        overrun_count[s] <= 16'd0;
      end
    end else begin
      overrun_staged <= count_overrun;
      // an overrun arrives two cycles after its slice, which drops one in its picture_start cycle,
      // so the start is delayed a cycle and wins, since an overrun in that cycle is the previous picture's
      overrun_start <= picture_start;
      if (overrun_start) begin
        overrun_flag <= 1'b0;
      end else if (overrun_event) begin
        overrun_flag <= 1'b1;
      end
      overrun_irq <= (overrun_irq & ~(write & select_irq_status & request_data[4])) | overrun_event;
      if (write && select_irq_enable) begin
        overrun_irq_enable <= request_data[4];
      end
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (clear) begin
          overrun_count[s] <= 16'd0;
        end else if (overrun_staged[s]) begin
          overrun_count[s] <= overrun_count[s] + 16'd1;
        end
      end
    end
  end

  // slice counters
  logic [SLICE_COUNT-1:0][COUNTERS-1:0]       counter_event;
  logic [SLICE_COUNT-1:0][COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_event <= '0;
      counter <= '0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        counter_event[s] <= {count_conceal_line[s], count_error[s], count_line[s], count_wait[s], count_cycle[s], count_pixel[s]};
        for (int k = 0; k < COUNTERS; k++) begin
          if (clear) begin
            counter[s][k] <= 32'd0;
          end else if (counter_event[s][k]) begin
            counter[s][k] <= counter[s][k] + 32'd1;
          end
        end
      end
    end
  end

  // read multiplexer
  logic        counter_range;
  logic [31:0] counter_data;

  assign counter_range = (request_word[9:5] == 5'b00010);

  always_comb begin
    counter_data = 32'd0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (counter_range && (request_word[4:3] == 2'(s)) && (request_word[2:0] == 3'(k))) begin
          counter_data = counter[s][k];
        end
      end
      if (counter_range && (request_word[4:3] == 2'(s)) && (request_word[2:0] == 3'(COUNTERS))) begin
        counter_data = {16'd0, overrun_count[s]};
      end
    end
  end

  always_comb begin
    read_data = 32'd0;
    case (request_word)
      10'h000: read_data = BLOCK_ID;
      10'h001: read_data = {16'd512, 8'd128, 4'd0, 4'(SLICE_COUNT)};
      10'h004: read_data = {31'd0, enable};
      10'h005: read_data = {16'd0, current.chunk_words, 3'd0, overrun_flag, framing_flag, stray_flag, armed_flag, busy};
      10'h006: read_data = {27'd0, overrun_irq, irq_status};
      10'h007: read_data = {27'd0, overrun_irq_enable, irq_enable};
      10'h008: read_data = {5'd0, staged.picture_height, 5'd0, staged.slice_width};
      10'h009: read_data = {7'd0, staged.wide_components, 4'd0, staged.bits_per_pixel, 5'd0, staged.slice_height};
      10'h00A: read_data = {20'd0, staged.qp_max, 4'd0, staged.qp_init};
      10'h00B: read_data = {staged.rc_floor, staged.rc_lo};
      10'h00C: read_data = {staged.rc_hi2, staged.rc_hi};
      10'h00D: read_data = {16'd0, staged.rc_panic};
      default: read_data = counter_data;
    endcase
  end

endmodule
