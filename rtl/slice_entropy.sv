module slice_entropy (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  picture_start,
  input  logic                  framing_lost,
  input  logic                  slice_done,
  input  logic [10:0]           slice_width,
  input  logic [10:0]           picture_height,
  input  logic [10:0]           slice_height,
  input  logic                  wide_components,

  input  logic [2:0]            mux_word_count,
  input  logic [47:0]           mux_word_0,
  input  logic [47:0]           mux_word_1,
  input  logic [47:0]           mux_word_2,
  output logic [1:0]            mux_word_take,
  input  logic [17:0]           slice_base_word,
  input  logic [17:0]           slice_words,
  input  logic                  fill_ready,
  input  logic [287:0]          fill_words,
  input  logic [3:0]            qp_init,

  output logic                  rate_restart,
  output logic                  group_parsed,
  output logic [7:0]            group_bits,
  output logic                  group_commit,
  input  logic [3:0]            qp,
  input  logic [4:0][3:0]       qp_candidates,
  input  logic [4:0]            qp_choice,
  input  logic [5:0]            padding,

  output logic                  group_valid,
  input  logic                  group_take,
  output logic                  group_history,
  output logic [2:0][2:0][10:0] group_residuals,
  output logic [3:0]            group_qp,
  output logic [17:0]           group_mark,
  output logic                  group_overrun,
  output logic                  group_slice_first,
  output logic                  group_early,
  output logic                  group_line_start,
  output logic                  group_first_line,
  output logic                  group_slice_last
);

  localparam int FUNNEL_BITS = 120;
  localparam int WINDOW_BITS = 45;
  localparam int THRESHOLD = 72;

  typedef struct packed {
    logic [3:0] level;
    logic [3:0] predicted;
    logic [3:0] limit;
  } size_state_t;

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

  // quantization level, predicted size and prefix limit of one component for a given qp
  function automatic size_state_t size_for(
    input logic [3:0] qp_value,
    input logic       chroma,
    input logic       wide,
    input logic [3:0] coded_previous,
    input logic [3:0] level_previous
  );
    logic [4:0]        depth;
    logic [4:0]        level;
    logic [4:0]        largest;
    logic signed [6:0] estimate;
    logic [4:0]        predicted;
    size_state_t       state;
    depth = wide ? 5'd10 : 5'd8;
    if (chroma) begin
      level = (5'(qp_value) + 5'd1 > depth + 5'd1) ? depth + 5'd1 : 5'(qp_value) + 5'd1;
      largest = depth + 5'd2 - level;
    end else begin
      level = (5'(qp_value) > depth) ? depth : 5'(qp_value);
      largest = depth + 5'd1 - level;
    end
    estimate = 7'(coded_previous) + 7'(level_previous) - 7'(level);
    if (estimate < 7'sd0) begin
      predicted = 5'd0;
    end else if (estimate > 7'(largest)) begin
      predicted = largest;
    end else begin
      predicted = 5'(estimate);
    end
    state.level = level[3:0];
    state.predicted = predicted[3:0];
    state.limit = chroma ? 4'(largest - predicted) : 4'(largest - predicted + 5'd1);
    return state;
  endfunction

  // the low size bits of the field, sign extended
  function automatic logic [10:0] signed_field(input logic [10:0] field, input logic [3:0] size);
    logic [10:0] mask;
    mask = ~(11'h7FF << size);
    if (size == 4'd0) begin
      return 11'd0;
    end
    return (field & mask) | (field[size - 4'd1] ? ~mask : 11'd0);
  endfunction

  // slice sequencing
  typedef enum logic [1:0] {
    IDLE,
    FILL,
    RUN,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  phase;
  logic [2:0]  fill_count;
  logic [10:0] slice_first_line;
  logic [10:0] group_x;
  logic [10:0] group_line;
  logic        last_slice;
  logic        last_group;
  logic        slice_begin;
  logic        slice_stop;

  assign last_slice = (12'(slice_first_line) + 12'(slice_height) >= 12'(picture_height));
  assign last_group = (group_x == slice_width - 11'd3) && (group_line == slice_height - 11'd1);
  assign slice_begin = !framing_lost && (picture_start || (slice_done && (state != IDLE) && !last_slice));
  assign slice_stop = framing_lost || (!picture_start && slice_done && (state != IDLE) && last_slice);
  assign rate_restart = slice_begin;

  // a slice whose first six mux words were read ahead loads its funnels at once and parses in the
  // next cycle, and the load is decided from registers only to keep it off the select path (a load
  // without a slice start is never parsed)
  logic preloaded;

  assign preloaded = slice_done && fill_ready && !picture_start;

  logic parse_phase;
  logic fullness_phase;
  logic select_phase;
  logic parse;

  assign parse_phase = (state == RUN) && (phase == 2'd0);
  assign fullness_phase = (state == RUN) && (phase == 2'd1);
  assign select_phase = (state == RUN) && (phase == 2'd2);
  assign parse = parse_phase && !group_valid;
  assign group_parsed = fullness_phase;

  // the newest funnel word sits at bit 0 and the next bit to read at bit length - 1
  logic [2:0][FUNNEL_BITS-1:0] funnel;
  logic [2:0][6:0]             funnel_length;
  logic [2:0][WINDOW_BITS-1:0] window;
  size_state_t [2:0]           size_state;

  // prefix decode and group size
  logic [2:0][12:0] prefix_run;
  logic [2:0][3:0]  ones;
  logic             history;
  logic [2:0][3:0]  coded;
  logic [2:0][5:0]  bits;
  logic [7:0]       total_bits;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      prefix_run[k][0] = window[k][WINDOW_BITS-1] && (size_state[k].limit != 4'd0);
      for (int j = 1; j < 13; j++) begin
        prefix_run[k][j] = prefix_run[k][j-1] && window[k][WINDOW_BITS-1-j] && (4'(j) < size_state[k].limit);
      end
    end
  end

  // the run is a thermometer code, so its length is the position of its last one
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      ones[k] = 4'd0;
      for (int j = 0; j < 13; j++) begin
        if (prefix_run[k][j]) begin
          ones[k] = 4'(j + 1);
        end
      end
    end
  end

  assign history = (ones[0] == size_state[0].limit);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      coded[k] = history ? size_state[k].predicted : size_state[k].predicted + ones[k];
    end
    if (history) begin
      bits[0] = 6'(size_state[0].limit) + 6'd6;
      bits[1] = 6'd5;
      bits[2] = 6'd5;
    end else begin
      for (int k = 0; k < 3; k++) begin
        bits[k] = {ones[k], 2'b00} + 6'(size_state[k].predicted) * 6'd3 + 6'd1;
      end
    end
    total_bits = 8'(bits[0]) + 8'(bits[1]) + 8'(bits[2]);
  end

  logic [2:0][3:0] parsed_ones;
  logic [2:0][3:0] parsed_coded;
  logic [2:0][5:0] parsed_bits;
  logic            parsed_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parsed_ones <= '0;
      parsed_coded <= '0;
      parsed_bits <= '0;
      parsed_history <= 1'b0;
      group_bits <= 8'd0;
    end else if (parse) begin
      parsed_ones <= ones;
      parsed_coded <= coded;
      parsed_bits <= bits;
      parsed_history <= history;
      group_bits <= total_bits;
    end
  end

  // lengths after the group and its padding, and which funnels want a word
  logic [2:0][6:0] consumed;
  logic [2:0][6:0] remaining;
  logic [2:0]      need;

  assign consumed[0] = 7'(parsed_bits[0]) + 7'(padding);
  assign consumed[1] = 7'(parsed_bits[1]);
  assign consumed[2] = 7'(parsed_bits[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      need <= 3'b000;
    end else if (fullness_phase) begin
      for (int k = 0; k < 3; k++) begin
        remaining[k] <= (funnel_length[k] > consumed[k]) ? funnel_length[k] - consumed[k] : 7'd0;
        need[k] <= (8'(funnel_length[k]) < 8'(consumed[k]) + 8'(THRESHOLD));
      end
    end
  end

  // phase sequencing
  logic       have_word;
  logic       fetch;
  logic [1:0] need_count;
  logic       commit;

  assign have_word = (mux_word_count != 3'd0);
  assign fetch = !last_group;
  assign need_count = 2'(need[0]) + 2'(need[1]) + 2'(need[2]);
  assign commit = select_phase && (!fetch || (mux_word_count >= 3'(need_count)));
  assign group_commit = commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 2'd0;
      fill_count <= 3'd0;
    end else if (slice_stop) begin
      state <= IDLE;
    end else if (slice_begin) begin
      state <= preloaded ? RUN : FILL;
      phase <= 2'd0;
      fill_count <= 3'd0;
    end else begin
      case (state)
        FILL: begin
          if (have_word) begin
            fill_count <= fill_count + 3'd1;
            if (fill_count == 3'd5) begin
              state <= RUN;
            end
          end
        end
        RUN: begin
          if (parse || fullness_phase) begin
            phase <= phase + 2'd1;
          end else if (commit) begin
            phase <= 2'd0;
            if (last_group) begin
              state <= DONE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // group position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_first_line <= 11'd0;
      group_x <= 11'd0;
      group_line <= 11'd0;
    end else if (slice_begin) begin
      slice_first_line <= picture_start ? 11'd0 : slice_first_line + slice_height;
      group_x <= 11'd0;
      group_line <= 11'd0;
    end else if (commit && fetch) begin
      if (group_x == slice_width - 11'd3) begin
        group_x <= 11'd0;
        group_line <= group_line + 11'd1;
      end else begin
        group_x <= group_x + 11'd3;
      end
    end
  end

  // refill, two words a funnel at the slice start and at most one a group after that
  logic [2:0]       update;
  logic [2:0]       insert;
  logic [2:0][6:0]  base_length;
  logic [2:0][47:0] insert_word;

  always_comb begin
    if (state == FILL) begin
      for (int k = 0; k < 3; k++) begin
        update[k] = have_word && (fill_count[2:1] == 2'(k));
        insert[k] = update[k];
        base_length[k] = funnel_length[k];
        insert_word[k] = mux_word_0;
      end
    end else begin
      update = {3{commit}};
      insert = need & {3{fetch}};
      base_length = remaining;
      insert_word[0] = mux_word_0;
      insert_word[1] = need[0] ? mux_word_1 : mux_word_0;
      case (need[1:0])
        2'b00: insert_word[2] = mux_word_0;
        2'b11: insert_word[2] = mux_word_2;
        default: insert_word[2] = mux_word_1;
      endcase
    end
  end

  // the window starts at the same bit with or without the new word below it, so one shifter serves both
  logic [2:0][WINDOW_BITS-1:0] next_window;

  always_comb begin
    logic [FUNNEL_BITS+44:0] extended;
    for (int k = 0; k < 3; k++) begin
      extended = {funnel[k], insert_word[k][47:3]};
      next_window[k] = WINDOW_BITS'(extended >> base_length[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      funnel_length <= '0;
      window <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (slice_begin) begin
          funnel_length[k] <= preloaded ? 7'd96 : 7'd0;
        end else if (update[k]) begin
          funnel_length[k] <= insert[k] ? base_length[k] + 7'd48 : base_length[k];
        end
        if (preloaded) begin
          window[k] <= fill_words[287 - 96 * k -: WINDOW_BITS];
        end else if (update[k]) begin
          window[k] <= next_window[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (preloaded) begin
        funnel[k] <= FUNNEL_BITS'(fill_words[287 - 96 * k -: 96]);
      end else if (update[k] && insert[k]) begin
        funnel[k] <= {funnel[k][FUNNEL_BITS-49:0], insert_word[k]};
      end
    end
  end

  always_comb begin
    if (state == FILL) begin
      mux_word_take = 2'(have_word);
    end else if (commit && fetch) begin
      mux_word_take = need_count;
    end else begin
      mux_word_take = 2'd0;
    end
  end

  // size state for the next group, one candidate per qp the rate control may choose
  size_state_t [4:0][2:0] candidate;
  size_state_t [2:0]      chosen;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      for (int k = 0; k < 3; k++) begin
        candidate[c][k] = size_for(qp_candidates[c], k != 0, wide_components, parsed_coded[k], size_state[k].level);
      end
    end
    for (int k = 0; k < 3; k++) begin
      chosen[k] = '0;
      for (int c = 0; c < 5; c++) begin
        chosen[k] = chosen[k] | (candidate[c][k] & {12{qp_choice[c]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_state <= '0;
    end else if (preloaded || state == FILL) begin
      for (int k = 0; k < 3; k++) begin
        size_state[k] <= size_for(qp_init, k != 0, wide_components, 4'd0, 4'd0);
      end
    end else if (commit) begin
      size_state <= chosen;
    end
  end

  // mux words fetched so far, kept as 48 * count - 1 for the mark
  logic [23:0] fetched_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_bits <= 24'd0;
    end else if (slice_begin) begin
      fetched_bits <= 24'd287;
    end else if (commit && fetch) begin
      fetched_bits <= fetched_bits + 24'(need_count) * 24'd48;
    end
  end

  // a group whose mark would lie past the slice overruns it, and carries the slice's last word
  // as its mark, so that the slice's own chunk failures and lost framing still come first
  logic [17:0] fetched_words;
  logic [17:0] slice_last_offset;
  logic        overrun;

  assign fetched_words = fetched_bits[23:6];
  assign slice_last_offset = slice_words - 18'd1;
  assign overrun = fetched_words >= slice_words;

  // residuals, or the history indices in the first residual of each substream
  group_record_t record;

  always_comb begin
    logic [5:0]  residual_end;
    logic [10:0] aligned;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 3; i++) begin
        residual_end = 6'(parsed_ones[k]) + 6'd1 + 6'(i + 1) * 6'(parsed_coded[k]);
        aligned = 11'(window[k] >> (6'd45 - residual_end));
        record.residuals[k][i] = signed_field(aligned, parsed_coded[k]);
      end
    end
    if (parsed_history) begin
      record.residuals[0][0] = 11'(window[0] >> (6'd39 - 6'(size_state[0].limit)) & 45'h1F);
      record.residuals[1][0] = 11'(window[1][44:40]);
      record.residuals[2][0] = 11'(window[2][44:40]);
    end
    record.history = parsed_history;
    record.qp = qp;
    record.mark = slice_base_word + (overrun ? slice_last_offset : fetched_words);
    record.slice_first = (group_x == 11'd0) && (group_line == 11'd0);
    record.early = (group_line == 11'd0) && ((group_x == 11'd0) || (group_x == 11'd3));
    record.line_start = (group_x == 11'd0);
    record.first_line = (group_line == 11'd0);
    record.slice_last = last_group;
  end

  // one group waits here for the reconstruction
  group_record_t held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (slice_begin || slice_stop) begin
      group_valid <= 1'b0;
    end else if (fullness_phase) begin
      group_valid <= 1'b1;
    end else if (group_take) begin
      group_valid <= 1'b0;
    end
  end

  logic held_overrun;

  always_ff @(posedge clk) begin
    if (fullness_phase) begin
      held <= record;
      held_overrun <= overrun;
    end
  end

  assign group_history = held.history;
  assign group_residuals = held.residuals;
  assign group_qp = held.qp;
  assign group_mark = held.mark;
  assign group_overrun = held_overrun;
  assign group_slice_first = held.slice_first;
  assign group_early = held.early;
  assign group_line_start = held.line_start;
  assign group_first_line = held.first_line;
  assign group_slice_last = held.slice_last;

endmodule
