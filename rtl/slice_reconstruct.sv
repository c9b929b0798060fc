module slice_reconstruct #(
  parameter int QUEUE_DEPTH = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  picture_start,
  input  logic                  framing_lost,
  input  logic                  wide_components,

  input  logic                  group_valid,
  output logic                  group_take,
  input  logic                  group_history,
  input  logic [2:0][2:0][10:0] group_residuals,
  input  logic [3:0]            group_qp,
  input  logic [17:0]           group_mark,
  input  logic                  group_overrun,
  input  logic                  group_slice_first,
  input  logic                  group_early,
  input  logic                  group_line_start,
  input  logic                  group_first_line,
  input  logic                  group_slice_last,

  input  logic                  above_valid,
  input  logic [31:0]           above_data,
  output logic                  above_take,

  output logic                  pixel_valid,
  output logic [31:0]           pixel_data,
  output logic [17:0]           pixel_mark,
  output logic                  pixel_overrun,
  input  logic                  pixel_ready,

  input  logic                  slice_abort,
  output logic                  slice_done
);

  typedef enum logic [1:0] {
    USE_PRESET,
    USE_LEFT,
    USE_MEDIAN
  } mode_t;

  function automatic logic [2:0][10:0] components(input logic [31:0] pixel);
    return {{1'b0, pixel[31:22]}, pixel[21:11], pixel[10:0]};
  endfunction

  function automatic logic [31:0] stored(input logic [2:0][10:0] value);
    return {value[2][9:0], value[1], value[0]};
  endfunction

  function automatic logic [10:0] clamp(input logic signed [14:0] value, input logic [10:0] top);
    if (value < 15'sd0) begin
      return 11'd0;
    end
    if (value > 15'(top)) begin
      return top;
    end
    return value[10:0];
  endfunction

  // component 2 is luma, as in the stored pixel's top bits
  logic [2:0][10:0] top;
  logic [2:0][10:0] midpoint;
  logic [31:0]      midpoint_pixel;

  assign top[2] = wide_components ? 11'd1023 : 11'd255;
  assign top[1] = wide_components ? 11'd2047 : 11'd511;
  assign top[0] = top[1];
  assign midpoint[2] = wide_components ? 11'd512 : 11'd128;
  assign midpoint[1] = wide_components ? 11'd1024 : 11'd256;
  assign midpoint[0] = midpoint[1];
  assign midpoint_pixel = stored(midpoint);

  // abort answer and flush
  logic abort_seen;
  logic abort_rise;
  logic flush;
  logic block;
  logic hold;

  // an abort that rises with a slice_done is answered by it, but the queued groups of that slice still go
  assign abort_rise = slice_abort && !abort_seen;
  assign flush = abort_rise || framing_lost || picture_start;
  assign hold = slice_abort || framing_lost || picture_start;
  assign block = hold || slice_done;

  // group queue, filled as soon as the entropy decoder offers a group
  typedef struct packed {
    logic                  history;
    logic [2:0][2:0][10:0] residuals;
    logic [3:0]            qp;
    logic [17:0]           mark;
    logic                  slice_first;
    logic                  early;
    logic                  line_start;
    logic                  first_line;
    logic                  slice_last;
  } group_record_t;

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  group_record_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0]          queue_overrun;
  logic [POINTER_BITS-1:0]         queue_head;
  logic [POINTER_BITS-1:0]         queue_tail;
  logic [POINTER_BITS:0]           queue_count;
  logic                            queue_full;
  group_record_t                   incoming;
  group_record_t                   current;
  logic                            g_history;
  logic [2:0][2:0][10:0]           g_residuals;
  logic [3:0]                      g_qp;
  logic [17:0]                     g_mark;
  logic                            g_overrun;
  logic                            g_slice_first;
  logic                            g_early;
  logic                            g_line_start;
  logic                            g_first_line;
  logic                            g_slice_last;

  assign queue_full = (queue_count == (POINTER_BITS + 1)'(QUEUE_DEPTH));
  assign group_take = !block && group_valid && !queue_full;
  assign incoming = {group_history, group_residuals, group_qp, group_mark, group_slice_first, group_early,
                     group_line_start, group_first_line, group_slice_last};
  assign current = queue[queue_head];

  // pipeline control, every stage moves together so that the history lag stays exact
  logic        group_loaded;
  logic [1:0]  pixel_index;
  logic        tail;
  logic        priming;
  logic        p_valid;
  logic        r_valid;
  logic        r_pending;
  logic        h_valid;
  logic [31:0] h_pixel;
  logic        h_slice_first;
  logic        room;
  logic        advance;
  logic        consume;
  logic        pop;

  // the first pixel of a picture waits for a full queue, which later covers a slice's start
  assign group_loaded = (queue_count != '0);
  assign room = pixel_ready || !r_pending;
  assign advance = !hold && !priming && room && ((group_loaded && above_valid) || (!group_loaded && tail));
  assign consume = advance && group_loaded;
  assign pop = consume && (pixel_index == 2'd2);
  assign above_take = consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      pixel_index <= 2'd0;
      tail <= 1'b1;
      priming <= 1'b0;
    end else if (flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      pixel_index <= 2'd0;
      tail <= 1'b1;
      priming <= picture_start;
    end else begin
      if (group_take) begin
        queue_tail <= (queue_tail == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= (queue_head == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS + 1)'(group_take) - (POINTER_BITS + 1)'(pop);
      if (consume) begin
        pixel_index <= (pixel_index == 2'd2) ? 2'd0 : pixel_index + 2'd1;
      end
      if (group_take) begin
        tail <= 1'b0;
      end else if (pop && (queue_count == (POINTER_BITS + 1)'(1))) begin
        tail <= g_slice_last;
      end
      if (queue_full || slice_done) begin
        priming <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_take) begin
      queue[queue_tail] <= incoming;
      queue_overrun[queue_tail] <= group_overrun;
    end
  end

  assign g_history = current.history;
  assign g_residuals = current.residuals;
  assign g_qp = current.qp;
  assign g_mark = current.mark;
  assign g_overrun = queue_overrun[queue_head];
  assign g_slice_first = current.slice_first;
  assign g_early = current.early;
  assign g_line_start = current.line_start;
  assign g_first_line = current.first_line;
  assign g_slice_last = current.slice_last;

  // colour history, read one group behind
  logic            history_enter;
  logic [5:0]      history_index;
  logic            read_valid;
  logic [31:0]     read_pixel;
  logic [1:0][5:0] follow_index;
  logic [1:0][5:0] followed_index;
  logic [2:1][5:0] later_index;
  logic [31:0]     indexed_pixel;

  // a history group carries pixel i's index in substream i's first residual
  always_comb begin
    case (pixel_index)
      2'd1: history_index = later_index[1];
      2'd2: history_index = later_index[2];
      default: history_index = {1'b0, g_residuals[0][0][4:0]};
    endcase
  end

  // pixels 1 and 2 read after one and two more entries, so their indices move with each entry
  assign follow_index[0] = (pixel_index == 2'd0) ? {1'b0, g_residuals[1][0][4:0]} : later_index[1];
  assign follow_index[1] = (pixel_index == 2'd0) ? {1'b0, g_residuals[2][0][4:0]} : later_index[2];

  always_ff @(posedge clk) begin
    if (consume && (pixel_index == 2'd0)) begin
      later_index[1] <= followed_index[0];
      later_index[2] <= followed_index[1];
    end else if (consume) begin
      later_index[2] <= followed_index[1];
    end
  end

  slice_history u_history (
    .clk            (clk),
    .rst_n          (rst_n),
    .enter          (history_enter),
    .restart        (h_slice_first),
    .pixel          (h_pixel),
    .read_index     (history_index),
    .read_valid     (read_valid),
    .read_pixel     (read_pixel),
    .follow_index   (follow_index),
    .followed_index (followed_index)
  );

  assign indexed_pixel = (read_valid && !g_early) ? read_pixel : midpoint_pixel;

  // loop operands that do not depend on the pixel to the left
  logic [2:0][10:0] above;
  logic [2:0][10:0] above_left;
  logic [2:0][10:0] indexed;
  logic [31:0]      previous_above;
  logic             line_start_pixel;
  logic [2:0][3:0]  level;
  mode_t [2:0]      next_mode;
  logic [2:0][10:0] next_preset;
  logic [2:0][12:0] next_step;
  logic [2:0][13:0] next_gradient_step;
  logic [2:0]       next_rising;

  assign above = components(above_data);
  assign above_left = components(previous_above);
  assign indexed = components(indexed_pixel);
  assign line_start_pixel = g_line_start && (pixel_index == 2'd0);
  assign level[2] = (g_qp > (wide_components ? 4'd10 : 4'd8)) ? (wide_components ? 4'd10 : 4'd8) : g_qp;
  assign level[1] = (g_qp > (wide_components ? 4'd10 : 4'd8)) ? (wide_components ? 4'd11 : 4'd9) : g_qp + 4'd1;
  assign level[0] = level[1];

  always_comb begin
    logic signed [10:0] residual;
    for (int k = 0; k < 3; k++) begin
      case (pixel_index)
        2'd1: residual = g_residuals[2-k][1];
        2'd2: residual = g_residuals[2-k][2];
        default: residual = g_residuals[2-k][0];
      endcase
      next_step[k] = 13'(residual) <<< level[k];
      next_gradient_step[k] = 14'(above[k]) - 14'(above_left[k]) + 14'($signed(next_step[k]));
      next_rising[k] = (above[k] >= above_left[k]);
      if (g_history) begin
        next_preset[k] = indexed[k];
        next_mode[k] = USE_PRESET;
      end else if (g_first_line) begin
        next_preset[k] = clamp(15'(midpoint[k]) + 15'($signed(next_step[k])), top[k]);
        next_mode[k] = line_start_pixel ? USE_PRESET : USE_LEFT;
      end else begin
        next_preset[k] = clamp(15'(above[k]) + 15'($signed(next_step[k])), top[k]);
        next_mode[k] = line_start_pixel ? USE_PRESET : USE_MEDIAN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      previous_above <= above_data;
    end
  end

  // prediction stage registers
  mode_t [2:0]      p_mode;
  logic [2:0][10:0] p_preset;
  logic [2:0][12:0] p_step;
  logic [2:0][13:0] p_gradient_step;
  logic [2:0]       p_rising;
  logic [17:0]      p_mark;
  logic             p_overrun;
  logic             p_slice_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (flush) begin
      p_valid <= 1'b0;
    end else if (advance) begin
      p_valid <= group_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      p_mode <= next_mode;
      p_preset <= next_preset;
      p_step <= next_step;
      p_gradient_step <= next_gradient_step;
      p_rising <= next_rising;
      p_mark <= g_mark;
      p_overrun <= g_overrun;
      p_slice_first <= g_slice_first && (pixel_index == 2'd0);
    end
  end

  // reconstruction loop, the left pixel is the one reconstructed in the cycle before
  logic [2:0][10:0] left;
  logic [2:0][10:0] reconstructed;
  logic [31:0]      r_pixel;
  logic [17:0]      r_mark;
  logic             r_overrun;
  logic             r_slice_first;

  assign left = components(r_pixel);

  // clamping keeps order, so the median of the clamped candidates is the clamped median predictor
  always_comb begin
    logic [10:0] from_left;
    logic [10:0] from_gradient;
    logic [10:0] low;
    logic [10:0] high;
    for (int k = 0; k < 3; k++) begin
      from_left = clamp(15'(left[k]) + 15'($signed(p_step[k])), top[k]);
      from_gradient = clamp(15'(left[k]) + 15'($signed(p_gradient_step[k])), top[k]);
      low = p_rising[k] ? from_left : from_gradient;
      high = p_rising[k] ? from_gradient : from_left;
      case (p_mode[k])
        USE_PRESET: reconstructed[k] = p_preset[k];
        USE_LEFT: reconstructed[k] = from_left;
        default: begin
          if (p_preset[k] <= low) begin
            reconstructed[k] = low;
          end else if (p_preset[k] >= high) begin
            reconstructed[k] = high;
          end else begin
            reconstructed[k] = p_preset[k];
          end
        end
      endcase
    end
  end

  // a taken pixel stays in place as the left neighbour until the pipeline moves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_pending <= 1'b0;
    end else if (flush) begin
      r_valid <= 1'b0;
      r_pending <= 1'b0;
    end else if (advance) begin
      r_valid <= p_valid;
      r_pending <= p_valid;
    end else if (pixel_ready) begin
      r_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && p_valid) begin
      r_pixel <= stored(reconstructed);
      r_mark <= p_mark;
      r_overrun <= p_overrun;
      r_slice_first <= p_slice_first;
    end
  end

  assign pixel_valid = r_pending;
  assign pixel_data = r_pixel;
  assign pixel_mark = r_mark;
  assign pixel_overrun = r_overrun;

  // history entry one stage after the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else if (flush) begin
      h_valid <= 1'b0;
    end else if (advance) begin
      h_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && r_valid) begin
      h_pixel <= r_pixel;
      h_slice_first <= r_slice_first;
    end
  end

  assign history_enter = advance && h_valid;

  // slice end, once its last group is queued or after an abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_seen <= 1'b0;
      slice_done <= 1'b0;
    end else begin
      abort_seen <= slice_abort;
      slice_done <= (group_take && group_slice_last) || (abort_rise && !slice_done);
    end
  end

endmodule
