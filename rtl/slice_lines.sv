module slice_lines (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             picture_start,
  input  logic             picture_lost,
  input  logic [10:0]      slice_width,
  input  logic [10:0]      picture_height,
  input  logic [10:0]      slice_height,
  input  logic [7:0]       chunk_words,
  input  logic             wide_components,

  output logic             above_valid,
  output logic [31:0]      above_data,
  input  logic             above_take,
  input  logic             pixel_valid,
  input  logic [31:0]      pixel_data,
  input  logic [17:0]      pixel_mark,
  input  logic             pixel_overrun,
  output logic             pixel_ready,
  output logic             slice_abort,
  input  logic             slice_done,
  output logic             decode_stop,

  input  logic [17:0]      verified_words,
  input  logic             failure_valid,
  input  logic [17:0]      failure_word,
  input  logic [17:0]      failure_slice_end,
  output logic             failure_pop,

  output logic             output_valid,
  output logic [10:0]      output_width,
  output logic             output_wide,
  output logic             output_first,
  output logic [10:0]      output_conceal_start,
  input  logic             output_read,
  input  logic [8:0]       output_address,
  output logic [63:0]      output_data,
  output logic             output_data_valid,
  input  logic             output_release,

  output logic             picture_written,
  output logic             count_pixel,
  output logic             count_cycle,
  output logic             count_wait,
  output logic             count_line,
  output logic             count_conceal_line,
  output logic             count_overrun,

  input  logic             bist_enable,
  input  logic [3:0]       bist_men,
  input  logic [3:0]       bist_wen,
  input  logic [3:0]       bist_ren,
  input  logic [3:0][8:0]  bist_address,
  input  logic [3:0][63:0] bist_data,
  output logic [3:0][63:0] bist_read_data
);

  localparam logic [10:0] NO_CONCEAL = 11'h7FF;
  localparam int RECORDS = 4;
  localparam int STREAM_WORDS = 4;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PRED = 2'd1;
  localparam logic [1:0] LINE = 2'd2;
  localparam logic [1:0] NEXT = 2'd3;

  logic [10:0] last_x;
  logic [8:0]  last_word;
  logic [10:0] last_slice_line;
  logic [31:0] midpoint;

  assign last_x = slice_width - 11'd1;
  assign last_word = slice_width[9:1] - 9'd1;
  assign last_slice_line = slice_height - 11'd1;
  assign midpoint = wide_components ? {10'd512, 11'd1024, 11'd1024} : {10'd128, 11'd256, 11'd256};

  // ring roles
  logic [1:0] write_index;
  logic [1:0] pred_index;
  logic [1:0] above_index;
  logic [1:0] output_index;
  logic       present_pred;
  logic       present_above;
  logic       present_output;


  // line buffer read data
  logic [3:0][63:0] read_data;

  // picture and line assignment
  logic        picture_active;
  logic        lost_mode;
  logic        framed;
  logic [10:0] lines_assigned;
  logic [17:0] assign_word;
  logic [10:0] assign_slice_line;
  logic [10:0] assign_slice;
  logic        lines_remaining;

  assign lines_remaining = picture_active & (lines_assigned != picture_height);

  // write role
  logic        write_busy;
  logic        write_current;
  logic        write_complete;
  logic        write_counted;
  logic [10:0] write_line;
  logic [10:0] write_line_next;
  logic [10:0] write_x;
  logic [10:0] write_high;
  logic [17:0] write_line_word;
  logic [10:0] write_slice_line;
  logic [10:0] write_slice;
  logic [31:0] even_data;
  logic        write_open;
  logic [10:0] pred_slice;
  logic [10:0] write_end_line;
  logic [10:0] pred_end_line;

  assign write_open = write_busy & write_current & ~write_complete;
  assign write_end_line = write_line + slice_height - write_slice_line;
  assign pred_end_line = (write_slice_line == 11'd0) ? write_line : write_end_line;

  // line descriptions a buffer
  logic [3:0]  this_picture;
  logic [10:0] meta_width [4];
  logic [3:0]  meta_wide;
  logic [3:0]  meta_first;
  logic [10:0] meta_conceal [4];

  // held pixel from the core
  logic        held_valid;
  logic [31:0] held_data;
  logic [17:0] held_mark;
  logic        held_overrun;
  logic [10:0] input_line;
  logic [10:0] input_x;
  logic [10:0] discard_line;
  logic [10:0] parse_slice;
  logic [10:0] parse_next;

  // uncommitted runs, one record where a run enters a new chunk
  logic [2:0]  record_count;
  logic [RECORDS-1:0] record_valid;
  logic [17:0] record_mark [RECORDS];
  logic [1:0]  record_buffer [RECORDS];
  logic [10:0] record_x [RECORDS];
  logic        run_open;
  logic [17:0] run_end;

  // commit, tested a cycle ahead for the first two records, which is safe because a failure that
  // becomes visible in the meantime starts at or after the verified count used by the test
  logic       commit_pop;
  logic [1:0] commit_ok;
  logic       head_shifted;
  logic       head_new;
  logic       head_ok;

  assign head_ok = ~head_new & (head_shifted ? commit_ok[1] : commit_ok[0]);
  assign commit_pop = (record_count != 3'd0) & (~record_valid[0] | head_ok);

  // record search for a failed chunk or the lost-framing limit
  logic [RECORDS-1:0] chunk_hit;
  logic [RECORDS-1:0] frame_hit;
  logic [RECORDS-1:0] record_hit;
  logic [RECORDS-1:0] record_inside;
  logic [1:0]         hit_index;
  logic               hit_any;
  logic               hit_inside;
  logic [1:0]         hit_buffer;
  logic [10:0]        hit_x;
  logic               hit_frame;

  // the record compares are registered, made on the records' next contents, so they are stale
  // only in the cycle after the failure head or lost framing changes, and nothing is decided then
  logic [RECORDS-1:0] beyond_failure;
  logic [RECORDS-1:0] before_slice_end;
  logic [RECORDS-1:0] beyond_verified;
  logic [17:0]        seen_failure_word;
  logic               seen_failure_valid;
  logic               seen_lost_mode;
  logic               search_fresh;

  assign search_fresh = (seen_failure_word == failure_word) & (seen_failure_valid == failure_valid)
                      & (seen_lost_mode == lost_mode);

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      chunk_hit[i] = failure_valid & beyond_failure[i];
      frame_hit[i] = lost_mode & beyond_verified[i];
      record_hit[i] = (3'(i) < record_count) & record_valid[i] & (chunk_hit[i] | frame_hit[i]);
      record_inside[i] = before_slice_end[i];
    end
    hit_index = 2'd0;
    for (int i = RECORDS - 1; i >= 0; i--) begin
      if (record_hit[i]) begin
        hit_index = 2'(i);
      end
    end
  end

  assign hit_any = |record_hit;
  assign hit_inside = record_inside[hit_index];
  assign hit_buffer = record_buffer[hit_index];
  assign hit_x = record_x[hit_index];
  assign hit_frame = frame_hit[hit_index];

  // held pixel decision
  logic       candidates_valid;
  logic       assign_line;
  logic [1:0] conceal_state;
  logic       idle;
  logic       picture_done;
  logic       writer_ready;
  logic       held_discard;
  logic       held_chunk;
  logic       held_frame;
  logic       need_record;
  logic       record_space;

  assign idle = conceal_state == IDLE;
  assign writer_ready = write_open & idle & (write_line == input_line);
  assign held_discard = held_valid & (input_line < discard_line);
  assign held_chunk = failure_valid & (held_mark >= failure_word);
  assign held_frame = lost_mode & (held_mark >= verified_words);
  assign need_record = ~run_open | (held_mark >= run_end);
  assign record_space = (record_count != 3'(RECORDS)) | commit_pop;

  logic       record_trigger;
  logic       held_trigger;
  logic       overrun_trigger;
  logic       trigger;
  logic       trigger_frame;
  logic       trigger_pred;
  logic [10:0] trigger_x;
  logic [10:0] trigger_end;
  logic       stale_pop;
  logic       drain_pop;
  logic       decode_write;
  logic       held_consume;

  always_comb begin
    record_trigger = 1'b0;
    held_trigger = 1'b0;
    overrun_trigger = 1'b0;
    trigger_frame = 1'b0;
    stale_pop = 1'b0;
    decode_write = 1'b0;
    if (!search_fresh) begin
    end else if (idle && hit_any) begin
      if (hit_frame || hit_inside) begin
        record_trigger = 1'b1;
        trigger_frame = hit_frame;
      end else begin
        stale_pop = 1'b1;
      end
    end else if (held_valid && !held_discard && writer_ready) begin
      if (held_frame || (held_chunk && held_mark < failure_slice_end)) begin
        held_trigger = 1'b1;
        trigger_frame = held_frame;
      end else if (held_chunk) begin
        stale_pop = 1'b1;
      end else if (held_overrun) begin
        held_trigger = 1'b1;
        overrun_trigger = 1'b1;
      end else if (!need_record || (record_space && candidates_valid)) begin
        decode_write = 1'b1;
      end
    end
  end

  assign trigger = record_trigger | held_trigger;
  assign trigger_pred = record_trigger & (hit_buffer == pred_index);
  assign trigger_x = record_trigger ? hit_x : write_x;
  assign trigger_end = trigger_frame ? picture_height : (trigger_pred ? pred_end_line : write_end_line);
  assign picture_done = (lines_assigned == picture_height) & (~write_busy | write_complete) & idle;
  assign drain_pop = failure_valid & search_fresh & ~hit_any & (framed | picture_done);
  assign failure_pop = stale_pop | (trigger & ~trigger_frame & ~overrun_trigger) | drain_pop;
  assign held_consume = held_discard | decode_write;
  assign pixel_ready = ~slice_abort & (~held_valid | held_consume);

  // run tracking for new records
  logic [17:0] run_base;
  logic [17:0] chunk_single;
  logic [17:0] chunk_double;
  logic [17:0] chunk_triple;
  logic [17:0] run_candidate [3];
  logic [17:0] run_next;
  logic        record_push;

  assign run_base = run_open ? run_end : write_line_word;
  assign chunk_single = {10'd0, chunk_words};
  assign chunk_double = {9'd0, chunk_words, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_triple <= 18'd0;
    end else begin
      chunk_triple <= chunk_single + chunk_double;
    end
  end
  assign record_push = decode_write & need_record;

  // the candidate run ends are registered, so they lag their base by a cycle and a push waits
  // for them in the cycle after the base changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_candidate[0] <= 18'd0;
      run_candidate[1] <= 18'd0;
      run_candidate[2] <= 18'd0;
      candidates_valid <= 1'b0;
    end else begin
      run_candidate[0] <= run_base + chunk_single;
      run_candidate[1] <= run_base + chunk_double;
      run_candidate[2] <= run_base + chunk_triple;
      candidates_valid <= ~(record_push | trigger | picture_start | (assign_line & ~run_open));
    end
  end

  // a mark more than three chunks ahead only opens further one-pixel runs
  always_comb begin
    if (held_mark < run_candidate[0]) begin
      run_next = run_candidate[0];
    end else if (held_mark < run_candidate[1]) begin
      run_next = run_candidate[1];
    end else begin
      run_next = run_candidate[2];
    end
  end

  // concealment engine
  logic [10:0] conceal_end;
  logic [10:0] conceal_x;
  logic        conceal_first;
  logic        conceal_from_even;
  logic        conceal_gap;
  logic [2:0]  conceal_stage;
  logic [8:0]  conceal_address [3];
  logic [1:0]  conceal_merge [3];
  logic [1:0]  target_index;
  logic [1:0]  source_index;
  logic        source_valid;
  logic        conceal_running;
  logic        cursor_active;
  logic        issue_needed;
  logic        conceal_issue;
  logic        conceal_advance;
  logic [1:0]  issue_merge;
  logic        phase_done;

  assign target_index = (conceal_state == PRED) ? pred_index : write_index;
  assign source_index = (conceal_state == PRED) ? above_index : pred_index;
  assign source_valid = this_picture[source_index];
  assign conceal_running = (conceal_state == PRED) | (conceal_state == LINE);
  assign cursor_active = conceal_running & (conceal_x != slice_width);
  assign issue_needed = ~conceal_x[0] | conceal_first;
  assign conceal_issue = cursor_active & issue_needed & ~conceal_gap;
  assign conceal_advance = cursor_active & (~issue_needed | conceal_issue);
  assign issue_merge = ~conceal_x[0] ? 2'd0 : (conceal_from_even ? 2'd1 : 2'd2);
  assign phase_done = conceal_running & ~cursor_active & (conceal_stage == 3'd0);

  logic [63:0] source_word;
  logic [31:0] kept_even;
  logic [63:0] conceal_word;

  assign source_word = source_valid ? read_data[source_index] : {midpoint, midpoint};
  assign kept_even = (conceal_merge[2] == 2'd1) ? even_data : read_data[target_index][31:0];
  assign conceal_word = {source_word[63:32], (conceal_merge[2] == 2'd0) ? source_word[31:0] : kept_even};

  // ring step
  logic completing;
  logic pred_final;
  logic output_free;
  logic line_ready;
  logic drain_step;
  logic step;
  logic [1:0] assign_index;

  assign completing = decode_write & (write_x == last_x);
  assign pred_final = ~((record_count != 3'd0) & record_valid[0] & (record_buffer[0] == pred_index)) & (conceal_state != PRED);
  assign output_free = ~present_output | output_release;
  assign line_ready = write_busy & (write_complete | completing);
  assign drain_step = ~write_busy & ~lines_remaining & (present_pred | present_above);
  assign step = output_free & pred_final & (line_ready | drain_step) & ~trigger & (conceal_state != LINE) & ~picture_start;
  assign assign_line = lines_remaining & (step | ~write_busy) & ~picture_start;
  assign assign_index = step ? write_index + 2'd1 : write_index;

  // role indices, kept in registers beside the write index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_index <= 2'd3;
      above_index <= 2'd2;
      output_index <= 2'd1;
    end else if (step) begin
      pred_index <= write_index;
      above_index <= pred_index;
      output_index <= above_index;
    end
  end

  // abort answer
  logic abort_answer;

  assign abort_answer = slice_abort & slice_done;

  // ring, write role and picture state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      present_pred <= 1'b0;
      present_above <= 1'b0;
      present_output <= 1'b0;
      picture_active <= 1'b0;
      lost_mode <= 1'b0;
      framed <= 1'b0;
      lines_assigned <= 11'd0;
      assign_word <= 18'd0;
      assign_slice_line <= 11'd0;
      assign_slice <= 11'd0;
      write_busy <= 1'b0;
      write_current <= 1'b0;
      write_complete <= 1'b0;
      write_counted <= 1'b0;
      write_line <= 11'd0;
      write_line_next <= 11'd1;
      write_x <= 11'd0;
      write_high <= 11'd0;
      write_line_word <= 18'd0;
      write_slice_line <= 11'd0;
      write_slice <= 11'd0;
      pred_slice <= 11'd0;
      this_picture <= 4'd0;
    end else begin
      if (step) begin
        write_index <= write_index + 2'd1;
        present_output <= present_above;
        present_above <= present_pred;
        present_pred <= write_busy;
        write_busy <= 1'b0;
      end else if (output_release) begin
        present_output <= 1'b0;
      end

      if (completing || (conceal_state == LINE && phase_done)) begin
        this_picture[write_index] <= 1'b1;
      end

      if (picture_start) begin
        picture_active <= 1'b1;
        lost_mode <= 1'b0;
        framed <= 1'b0;
        lines_assigned <= 11'd0;
        assign_word <= 18'd0;
        assign_slice_line <= 11'd0;
        assign_slice <= 11'd0;
        write_current <= 1'b0;
        this_picture <= 4'd0;
      end else begin
        if (picture_lost) begin
          lost_mode <= 1'b1;
        end
        if (trigger && trigger_frame) begin
          framed <= 1'b1;
        end

        if (assign_line) begin
          write_busy <= 1'b1;
          write_current <= 1'b1;
          write_complete <= 1'b0;
          write_counted <= 1'b0;
          write_line <= lines_assigned;
          write_line_next <= lines_assigned + 11'd1;
          write_x <= 11'd0;
          write_high <= 11'd0;
          write_line_word <= assign_word;
          write_slice_line <= assign_slice_line;
          write_slice <= assign_slice;
          pred_slice <= write_slice;
          this_picture[assign_index] <= 1'b0;
          lines_assigned <= lines_assigned + 11'd1;
          assign_word <= assign_word + {10'd0, chunk_words};
          if (assign_slice_line == last_slice_line) begin
            assign_slice_line <= 11'd0;
            assign_slice <= assign_slice + 11'd1;
          end else begin
            assign_slice_line <= assign_slice_line + 11'd1;
          end
        end else if (decode_write) begin
          write_x <= write_x + 11'd1;
          if (write_x >= write_high) begin
            write_high <= write_x + 11'd1;
          end
          if (completing) begin
            write_complete <= 1'b1;
            write_counted <= 1'b1;
          end
        end else if (trigger && !trigger_pred) begin
          write_x <= trigger_x;
          write_complete <= 1'b0;
        end else if (conceal_state == PRED && phase_done && write_busy && write_line < conceal_end) begin
          write_x <= 11'd0;
          write_complete <= 1'b0;
        end else if (conceal_state == LINE) begin
          if (conceal_advance && conceal_x >= write_high) begin
            write_high <= conceal_x + 11'd1;
          end
          if (phase_done) begin
            write_complete <= 1'b1;
            write_counted <= 1'b1;
          end
        end
      end
    end
  end

  // buffer descriptions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        meta_width[b] <= 11'd0;
        meta_conceal[b] <= NO_CONCEAL;
      end
      meta_wide <= 4'd0;
      meta_first <= 4'd0;
    end else begin
      if (!picture_start && assign_line) begin
        meta_width[assign_index] <= slice_width;
        meta_wide[assign_index] <= wide_components;
        meta_first[assign_index] <= lines_assigned == 11'd0;
        meta_conceal[assign_index] <= NO_CONCEAL;
      end
      if (!picture_start && trigger) begin
        if (trigger_pred) begin
          meta_conceal[pred_index] <= trigger_x;
        end else begin
          meta_conceal[write_index] <= trigger_x;
        end
      end
      if (!picture_start && conceal_state == PRED && phase_done && write_busy && write_line < conceal_end) begin
        meta_conceal[write_index] <= 11'd0;
      end
      if (!picture_start && conceal_state == NEXT && write_open && write_line < conceal_end) begin
        meta_conceal[write_index] <= 11'd0;
      end
    end
  end

  // held pixel and input position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_data <= 32'd0;
      held_mark <= 18'd0;
      held_overrun <= 1'b0;
      input_line <= 11'd0;
      input_x <= 11'd0;
      discard_line <= 11'd0;
      parse_slice <= 11'd0;
      parse_next <= 11'd1;
      even_data <= 32'd0;
    end else begin
      if (pixel_valid && pixel_ready) begin
        held_data <= pixel_data;
        held_mark <= pixel_mark;
        held_overrun <= pixel_overrun;
      end
      if (pixel_ready) begin
        held_valid <= pixel_valid;
      end else if (held_consume) begin
        held_valid <= 1'b0;
      end
      if (decode_write && !write_x[0]) begin
        even_data <= held_data;
      end

      if (picture_start) begin
        input_line <= 11'd0;
        input_x <= 11'd0;
        discard_line <= 11'd0;
        parse_slice <= 11'd0;
        parse_next <= 11'd1;
      end else begin
        if (slice_done) begin
          parse_slice <= parse_next;
          parse_next <= parse_next + 11'd1;
        end
        if (trigger) begin
          discard_line <= trigger_end;
        end
        if (abort_answer) begin
          input_line <= discard_line;
          input_x <= 11'd0;
        end else if (held_consume) begin
          if (input_x == last_x) begin
            input_x <= 11'd0;
            input_line <= input_line + 11'd1;
          end else begin
            input_x <= input_x + 11'd1;
          end
        end
      end
    end
  end

  // records, where a trigger only clears the valid bits of concealed pixels' records and trims
  // the count, and the entries move only by one place when the head leaves
  logic [RECORDS-1:0] record_keep;
  logic [2:0]         record_kept;
  logic [2:0]         record_slot;
  logic               write_covered;

  assign write_covered = ~trigger_pred | trigger_frame | (write_slice_line != 11'd0);

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      record_keep[i] = (3'(i) < record_count) & record_valid[i]
                     & ~(record_trigger & (2'(i) >= hit_index)
                         & ((record_buffer[i] == pred_index) ? trigger_pred : write_covered));
    end
    record_kept = record_count;
    if (record_trigger) begin
      record_kept = 3'd0;
      for (int i = 0; i < RECORDS; i++) begin
        if (record_keep[i]) begin
          record_kept = 3'(i + 1);
        end
      end
    end
  end

  assign record_slot = record_kept - {2'd0, commit_pop};

  // a push never meets a trigger, so the first free slot is written every cycle and the search
  // result decides only the count and the valid bit
  logic [2:0] free_slot;

  assign free_slot = record_count - {2'd0, commit_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ok <= 2'd0;
      head_shifted <= 1'b0;
      head_new <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        commit_ok[i] <= (record_mark[i] < verified_words) & ~(failure_valid & (record_mark[i] >= failure_word));
      end
      head_shifted <= commit_pop;
      head_new <= record_push & (free_slot == 3'd0);
    end
  end

  logic [17:0]        next_mark [RECORDS];
  logic [1:0]         next_buffer [RECORDS];
  logic [10:0]        next_x [RECORDS];
  logic [RECORDS-1:0] next_valid;
  logic [RECORDS-1:0] mark_beyond_failure;
  logic [RECORDS-1:0] mark_before_slice_end;
  logic [RECORDS-1:0] mark_beyond_verified;
  logic               held_beyond_failure;
  logic               held_before_slice_end;
  logic               held_beyond_verified;

  assign held_beyond_failure = held_mark >= failure_word;
  assign held_before_slice_end = held_mark < failure_slice_end;
  assign held_beyond_verified = held_mark >= verified_words;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      mark_beyond_failure[i] = record_mark[i] >= failure_word;
      mark_before_slice_end[i] = record_mark[i] < failure_slice_end;
      mark_beyond_verified[i] = record_mark[i] >= verified_words;
    end
  end

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      next_mark[i] = record_mark[i];
      next_buffer[i] = record_buffer[i];
      next_x[i] = record_x[i];
      next_valid[i] = record_keep[i];
      if (commit_pop) begin
        if (i < RECORDS - 1) begin
          next_mark[i] = record_mark[i+1];
          next_buffer[i] = record_buffer[i+1];
          next_x[i] = record_x[i+1];
          next_valid[i] = record_keep[i+1];
        end else begin
          next_valid[i] = 1'b0;
        end
      end
      if (free_slot == 3'(i)) begin
        next_mark[i] = held_mark;
        next_buffer[i] = write_index;
        next_x[i] = write_x;
        if (record_push) begin
          next_valid[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 3'd0;
      record_valid <= '0;
      run_open <= 1'b0;
      run_end <= 18'd0;
      beyond_failure <= '0;
      before_slice_end <= '0;
      beyond_verified <= '0;
      seen_failure_word <= 18'd0;
      seen_failure_valid <= 1'b0;
      seen_lost_mode <= 1'b0;
      for (int i = 0; i < RECORDS; i++) begin
        record_mark[i] <= 18'd0;
        record_buffer[i] <= 2'd0;
        record_x[i] <= 11'd0;
      end
    end else begin
      seen_failure_word <= failure_word;
      seen_failure_valid <= failure_valid;
      seen_lost_mode <= lost_mode;
      for (int i = 0; i < RECORDS; i++) begin
        record_mark[i] <= next_mark[i];
        record_buffer[i] <= next_buffer[i];
        record_x[i] <= next_x[i];
        if (free_slot == 3'(i)) begin
          beyond_failure[i] <= held_beyond_failure;
          before_slice_end[i] <= held_before_slice_end;
          beyond_verified[i] <= held_beyond_verified;
        end else if (commit_pop && i < RECORDS - 1) begin
          beyond_failure[i] <= mark_beyond_failure[i+1];
          before_slice_end[i] <= mark_before_slice_end[i+1];
          beyond_verified[i] <= mark_beyond_verified[i+1];
        end else begin
          beyond_failure[i] <= mark_beyond_failure[i];
          before_slice_end[i] <= mark_before_slice_end[i];
          beyond_verified[i] <= mark_beyond_verified[i];
        end
      end
      if (picture_start) begin
        record_count <= 3'd0;
        record_valid <= '0;
        run_open <= 1'b0;
      end else begin
        record_valid <= next_valid;
        record_count <= record_slot + {2'd0, record_push};
        if (record_push) begin
          run_open <= 1'b1;
          run_end <= run_next;
        end
        if (trigger) begin
          run_open <= 1'b0;
        end
      end
    end
  end

  // concealment engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conceal_state <= IDLE;
      conceal_end <= 11'd0;
      conceal_x <= 11'd0;
      conceal_first <= 1'b0;
      conceal_from_even <= 1'b0;
      conceal_gap <= 1'b0;
      conceal_stage <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        conceal_address[i] <= 9'd0;
        conceal_merge[i] <= 2'd0;
      end
    end else begin
      conceal_gap <= conceal_issue;
      conceal_stage <= {conceal_stage[1:0], conceal_issue};
      conceal_address[0] <= conceal_x[9:1];
      conceal_merge[0] <= issue_merge;
      conceal_address[1] <= conceal_address[0];
      conceal_merge[1] <= conceal_merge[0];
      conceal_address[2] <= conceal_address[1];
      conceal_merge[2] <= conceal_merge[1];
      if (conceal_issue) begin
        conceal_first <= 1'b0;
      end
      if (conceal_advance) begin
        conceal_x <= conceal_x + 11'd1;
      end

      if (picture_start) begin
        conceal_state <= IDLE;
      end else if (trigger) begin
        conceal_state <= trigger_pred ? PRED : LINE;
        conceal_end <= trigger_end;
        conceal_x <= trigger_x;
        conceal_first <= 1'b1;
        conceal_from_even <= held_trigger;
      end else begin
        case (conceal_state)
          PRED: begin
            if (phase_done) begin
              if (write_busy && write_line < conceal_end) begin
                conceal_state <= LINE;
                conceal_x <= 11'd0;
                conceal_first <= 1'b1;
                conceal_from_even <= 1'b0;
              end else begin
                conceal_state <= IDLE;
              end
            end
          end
          LINE: begin
            if (phase_done) begin
              conceal_state <= (write_line + 11'd1 < conceal_end) ? NEXT : IDLE;
            end
          end
          NEXT: begin
            if (write_open && write_line < conceal_end) begin
              conceal_state <= LINE;
              conceal_x <= 11'd0;
              conceal_first <= 1'b1;
              conceal_from_even <= 1'b0;
            end else if (!write_busy && !lines_remaining) begin
              conceal_state <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // abort and stop requests to the core, with the slice compares made beside the trigger search
  logic        parse_at_write;
  logic        parse_at_pred;

  assign parse_at_write = slice_done ? (parse_next == write_slice) : (parse_slice == write_slice);
  assign parse_at_pred = slice_done ? (parse_next == pred_slice) : (parse_slice == pred_slice);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_abort <= 1'b0;
      decode_stop <= 1'b0;
    end else begin
      decode_stop <= trigger & trigger_frame & ~picture_start;
      if (picture_start || (trigger && trigger_frame)) begin
        slice_abort <= 1'b0;
      end else if (trigger && (trigger_pred ? parse_at_pred : parse_at_write)) begin
        slice_abort <= 1'b1;
      end else if (slice_done) begin
        slice_abort <= 1'b0;
      end
    end
  end

  // prediction line stream
  logic [10:0] stream_line;
  logic [10:0] stream_x;
  logic [10:0] stream_slice_line;
  logic [10:0] fetch_line;
  logic [8:0]  fetch_word;
  logic [10:0] fetch_slice_line;
  logic        fetch_gap;
  logic [63:0] stream_entry [STREAM_WORDS];
  logic [1:0]  stream_head;
  logic [2:0]  stream_count;
  logic [2:0]  stream_stage;
  logic [1:0]  stream_tag [3];
  logic        stream_first;
  logic        stream_take;
  logic        stream_pop;
  logic        stream_push;
  logic        stream_flush;
  logic        framing_flush;
  logic [63:0] stream_word;

  assign stream_first = stream_slice_line == 11'd0;
  assign stream_word = stream_entry[stream_head];
  assign above_valid = picture_active & (stream_line < picture_height) & (stream_first | (stream_count != 3'd0));
  assign above_data = stream_first ? 32'd0 : (stream_x[0] ? stream_word[63:32] : stream_word[31:0]);
  assign stream_take = above_take & above_valid;
  assign stream_pop = stream_take & ~stream_first & stream_x[0];
  assign stream_push = stream_stage[2];
  assign stream_flush = picture_start | abort_answer | framing_flush;

  logic        fetch_active;
  logic        fetch_first;
  logic        source_in_write;
  logic        source_in_pred;
  logic        fetch_words_ok;
  logic [1:0]  fetch_buffer;
  logic        fetch_request;
  logic        fetch_grant;
  logic [3:0]  stream_owned;

  assign fetch_active = picture_active & (fetch_line < picture_height);
  assign fetch_first = fetch_slice_line == 11'd0;
  assign source_in_write = write_busy & write_current & (fetch_line == write_line_next);
  assign source_in_pred = write_busy & write_current & (fetch_line == write_line);
  assign fetch_words_ok = source_in_pred | write_complete | ({2'd0, fetch_word} < {1'b0, write_x[10:1]});
  assign fetch_buffer = source_in_write ? write_index : pred_index;
  assign stream_owned = {1'b0, stream_count} + {3'd0, stream_stage[0]} + {3'd0, stream_stage[1]} + {3'd0, stream_stage[2]};
  assign fetch_request = fetch_active & ~fetch_first & (source_in_write | source_in_pred) & fetch_words_ok
                       & (stream_owned < 4'(STREAM_WORDS)) & ~fetch_gap & ~stream_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_line <= 11'd0;
      stream_x <= 11'd0;
      stream_slice_line <= 11'd0;
      fetch_line <= 11'd0;
      fetch_word <= 9'd0;
      fetch_slice_line <= 11'd0;
      fetch_gap <= 1'b0;
      framing_flush <= 1'b0;
      stream_head <= 2'd0;
      stream_count <= 3'd0;
      stream_stage <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        stream_tag[i] <= 2'd0;
      end
    end else begin
      fetch_gap <= fetch_grant;
      framing_flush <= trigger & trigger_frame & ~picture_start;
      stream_tag[0] <= fetch_buffer;
      stream_tag[1] <= stream_tag[0];
      stream_tag[2] <= stream_tag[1];
      if (stream_flush) begin
        stream_stage <= 3'd0;
        stream_head <= 2'd0;
        stream_count <= 3'd0;
        stream_x <= 11'd0;
        stream_slice_line <= 11'd0;
        fetch_word <= 9'd0;
        fetch_slice_line <= 11'd0;
        if (picture_start) begin
          stream_line <= 11'd0;
          fetch_line <= 11'd0;
        end else if (abort_answer) begin
          stream_line <= discard_line;
          fetch_line <= discard_line;
        end else begin
          stream_line <= picture_height;
          fetch_line <= picture_height;
        end
      end else begin
        stream_stage <= {stream_stage[1:0], fetch_grant};
        stream_count <= stream_count + {2'd0, stream_push} - {2'd0, stream_pop};
        if (stream_pop) begin
          stream_head <= stream_head + 2'd1;
        end
        if (stream_take) begin
          if (stream_x == last_x) begin
            stream_x <= 11'd0;
            stream_line <= stream_line + 11'd1;
            stream_slice_line <= (stream_slice_line == last_slice_line) ? 11'd0 : stream_slice_line + 11'd1;
          end else begin
            stream_x <= stream_x + 11'd1;
          end
        end
        if (fetch_active && fetch_first) begin
          fetch_line <= fetch_line + 11'd1;
          fetch_slice_line <= (fetch_slice_line == last_slice_line) ? 11'd0 : fetch_slice_line + 11'd1;
        end else if (fetch_grant) begin
          if (fetch_word == last_word) begin
            fetch_word <= 9'd0;
            fetch_line <= fetch_line + 11'd1;
            fetch_slice_line <= (fetch_slice_line == last_slice_line) ? 11'd0 : fetch_slice_line + 11'd1;
          end else begin
            fetch_word <= fetch_word + 9'd1;
          end
        end
      end
    end
  end

  logic [1:0] stream_tail;

  assign stream_tail = stream_head + stream_count[1:0];

  always_ff @(posedge clk) begin
    if (stream_push) begin
      stream_entry[stream_tail] <= read_data[stream_tag[2]];
    end
  end

  // output role
  logic [2:0] output_stage;

  assign output_valid = present_output;
  assign output_width = meta_width[output_index];
  assign output_wide = meta_wide[output_index];
  assign output_first = meta_first[output_index];
  assign output_conceal_start = meta_conceal[output_index];
  assign output_data = read_data[output_index];
  assign output_data_valid = output_stage[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_stage <= 3'd0;
    end else begin
      output_stage <= {output_stage[1:0], output_read};
    end
  end

  // buffer access, concealment and decode writes before stream reads
  logic [3:0]       line_enable;
  logic [3:0]       line_write;
  logic [3:0][8:0]  line_address;
  logic [63:0]      line_data;
  logic [3:0]       buffer_taken;
  logic             decode_word;
  logic             word_pending;
  logic [1:0]       word_index;
  logic [8:0]       word_address;

  assign decode_word = decode_write & write_x[0];

  // a decoded word takes its buffer the cycle after the decision, from the data register loaded
  // in the decision cycle, and the stream stays off that buffer while the write is pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      word_index <= 2'd0;
      word_address <= 9'd0;
    end else begin
      word_pending <= decode_word;
      word_index <= write_index;
      word_address <= write_x[9:1];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_taken[b] = (conceal_stage[2] & (target_index == 2'(b)))
                    | (conceal_issue & source_valid & (source_index == 2'(b)))
                    | (conceal_issue & (issue_merge == 2'd2) & (target_index == 2'(b)))
                    | (word_pending & (word_index == 2'(b)));
    end
  end

  assign fetch_grant = fetch_request & ~buffer_taken[fetch_buffer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_enable <= 4'd0;
      line_write <= 4'd0;
      line_address <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        line_enable[b] <= 1'b0;
        line_write[b] <= 1'b0;
        if (conceal_stage[2] && target_index == 2'(b)) begin
          line_enable[b] <= 1'b1;
          line_write[b] <= 1'b1;
          line_address[b] <= conceal_address[2];
        end else if (conceal_issue && ((source_valid && source_index == 2'(b))
                                       || (issue_merge == 2'd2 && target_index == 2'(b)))) begin
          line_enable[b] <= 1'b1;
          line_address[b] <= conceal_x[9:1];
        end else if (word_pending && word_index == 2'(b)) begin
          line_enable[b] <= 1'b1;
          line_write[b] <= 1'b1;
          line_address[b] <= word_address;
        end else if (fetch_grant && fetch_buffer == 2'(b)) begin
          line_enable[b] <= 1'b1;
          line_address[b] <= fetch_word;
        end else if (output_read && output_index == 2'(b)) begin
          line_enable[b] <= 1'b1;
          line_address[b] <= output_address;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (conceal_stage[2]) begin
      line_data <= conceal_word;
    end else if (decode_word) begin
      line_data <= {held_data, even_data};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_line
    sram_line_buffer u_line_buffer (
      .clk          (clk),
      .enable       (line_enable[k]),
      .write        (line_write[k]),
      .address      (line_address[k]),
      .data         (line_data),
      .read_data    (read_data[k]),
      .bist_enable  (bist_enable),
      .bist_men     (bist_men[k]),
      .bist_wen     (bist_wen[k]),
      .bist_ren     (bist_ren[k]),
      .bist_address (bist_address[k]),
      .bist_data    (bist_data[k])
    );
  end

  assign bist_read_data = read_data;

  // status events
  logic span_active;
  logic span_started;
  logic span_start;
  logic span_end;
  logic conceal_mark;

  assign span_start = decode_write & ~span_started;
  assign span_end = (decode_write & (write_line == picture_height - 11'd1) & completing)
                  | (trigger & (trigger_end == picture_height));
  assign conceal_mark = trigger ? (trigger_pred ? meta_conceal[pred_index] == NO_CONCEAL : meta_conceal[write_index] == NO_CONCEAL)
                      : ((conceal_state == PRED && phase_done && write_busy && write_line < conceal_end)
                         || (conceal_state == NEXT && write_open && write_line < conceal_end))
                        & (meta_conceal[write_index] == NO_CONCEAL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_active <= 1'b0;
      span_started <= 1'b0;
      count_pixel <= 1'b0;
      count_cycle <= 1'b0;
      count_wait <= 1'b0;
      count_line <= 1'b0;
      count_conceal_line <= 1'b0;
      count_overrun <= 1'b0;
    end else begin
      count_pixel <= (decode_write & (write_x >= write_high))
                   | ((conceal_state == LINE) & conceal_advance & (conceal_x >= write_high));
      count_cycle <= span_active | span_start;
      // the cycle of the release still counts, because the next line can be written only from
      // the cycle after it
      count_wait <= span_active & write_busy & write_complete & present_output & idle;
      count_line <= (completing | ((conceal_state == LINE) & phase_done)) & ~write_counted;
      count_conceal_line <= conceal_mark & ~picture_start;
      count_overrun <= overrun_trigger & ~picture_start;
      if (picture_start) begin
        span_active <= 1'b0;
        span_started <= 1'b0;
      end else begin
        if (span_start) begin
          span_started <= 1'b1;
          span_active <= 1'b1;
        end
        if (span_end) begin
          span_active <= 1'b0;
        end
      end
    end
  end

  // the next picture waits until the last line holds the output role, since once its line 0 is
  // assigned the ring steps only when its own lines complete
  assign picture_written = ~picture_active | (picture_done & (record_count == 3'd0) & ~failure_valid
                                              & ~write_busy & ~present_pred & ~present_above);

endmodule
