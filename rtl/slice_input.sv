module slice_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        picture_start,
  input  logic        framing_lost,
  input  logic [7:0]  chunk_words,
  input  logic [10:0] slice_height,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_error,
  input  logic        word_chunk_end,
  output logic        word_ready,

  output logic        entry_valid,
  output logic [31:0] entry_data,
  input  logic        entry_ready,
  output logic [17:0] slice_start_word,
  output logic [17:0] slice_words,
  input  logic        slice_done,
  output logic        preload_valid,
  output logic [31:0] preload_data,
  output logic        preload_ready,

  output logic [17:0] verified_words,
  output logic        failure_valid,
  output logic [17:0] failure_word,
  output logic [17:0] failure_slice_end,
  input  logic        failure_pop,
  output logic        picture_lost,
  output logic        count_error,

  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen_a,
  input  logic        bist_ren_b,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_data,
  output logic [31:0] bist_read_data
);

  localparam int PREFETCH = 4;

  logic        lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_words <= 18'd0;
    end else begin
      slice_words <= 18'(slice_height * chunk_words);
    end
  end

  // input register
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_error;
  logic        held_chunk_end;
  logic        write_go;
  logic        consume;
  logic        read_issue;
  logic        space;
  logic        queue_full;
  logic        queue_blocked;

  assign write_go = held_valid & (lost | (~read_issue & space & ~queue_blocked));
  assign consume = held_valid & (write_go | framing_lost);
  assign word_ready = ~held_valid | consume | picture_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_data <= 64'd0;
      held_error <= 1'b0;
      held_chunk_end <= 1'b0;
    end else begin
      if (word_valid && word_ready) begin
        held_data <= word_data;
        held_error <= word_error;
        held_chunk_end <= word_chunk_end;
      end
      if (word_ready) begin
        held_valid <= word_valid;
      end
    end
  end

  // chunk verification, with the receiving slice's end registered, since the next chunk of this
  // slice arrives only after the other slices' chunks
  logic [17:0] write_word;
  logic [17:0] chunk_start;
  logic        chunk_bad;
  logic [17:0] receive_slice_start;
  logic [17:0] receive_slice_end;
  logic        receive_slice_failed;
  logic [17:0] next_word;
  logic        accept;
  logic        first_error;
  logic        push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_slice_end <= 18'd0;
    end else begin
      receive_slice_end <= receive_slice_start + slice_words;
    end
  end

  assign next_word = write_word + 18'd1;
  assign accept = consume & ~lost;
  assign first_error = accept & held_error & ~chunk_bad;
  // only a word that would add a third failure waits for the queue, because the head may wait for a
  // pixel of the next slice, whose words can lie behind the second failure
  assign queue_blocked = queue_full & held_error & ~chunk_bad & ~receive_slice_failed;

  // such a word is taken only with lost framing, whose verified limit lies before its chunk, so its
  // failure is dropped rather than written over the second entry
  assign push = first_error & ~receive_slice_failed & ~queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= 18'd0;
      chunk_start <= 18'd0;
      chunk_bad <= 1'b0;
      verified_words <= 18'd0;
      receive_slice_start <= 18'd0;
      receive_slice_failed <= 1'b0;
      lost <= 1'b0;
      picture_lost <= 1'b0;
      count_error <= 1'b0;
    end else begin
      picture_lost <= framing_lost & ~lost & ~picture_start;
      count_error <= first_error;
      if (picture_start) begin
        write_word <= 18'd0;
        chunk_start <= 18'd0;
        chunk_bad <= 1'b0;
        verified_words <= 18'd0;
        receive_slice_start <= 18'd0;
        receive_slice_failed <= 1'b0;
        lost <= 1'b0;
      end else begin
        if (framing_lost) begin
          lost <= 1'b1;
        end
        if (accept) begin
          write_word <= next_word;
          if (held_error) begin
            chunk_bad <= 1'b1;
          end
          if (first_error) begin
            receive_slice_failed <= 1'b1;
          end
          if (held_chunk_end) begin
            chunk_start <= next_word;
            chunk_bad <= 1'b0;
            if (!chunk_bad && !held_error) begin
              verified_words <= next_word;
            end
            if (next_word == receive_slice_end) begin
              receive_slice_start <= receive_slice_end;
              receive_slice_failed <= 1'b0;
            end
          end
        end
      end
    end
  end

  // failure queue, one entry a slice, with the head in its own registers
  logic        waiting_valid;
  logic [17:0] waiting_word;
  logic [17:0] waiting_end;
  logic        queue_pop;
  logic        push_head;

  assign queue_full = failure_valid & waiting_valid;
  assign queue_pop = failure_pop & failure_valid;
  assign push_head = ~failure_valid | (queue_pop & ~waiting_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failure_valid <= 1'b0;
      failure_word <= 18'd0;
      failure_slice_end <= 18'd0;
      waiting_valid <= 1'b0;
      waiting_word <= 18'd0;
      waiting_end <= 18'd0;
    end else if (picture_start) begin
      failure_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      if (queue_pop && waiting_valid) begin
        failure_word <= waiting_word;
        failure_slice_end <= waiting_end;
        waiting_valid <= 1'b0;
      end else if (queue_pop) begin
        failure_valid <= 1'b0;
      end
      if (push && push_head) begin
        failure_valid <= 1'b1;
        failure_word <= chunk_start;
        failure_slice_end <= receive_slice_end;
      end else if (push) begin
        waiting_valid <= 1'b1;
        waiting_word <= chunk_start;
        waiting_end <= receive_slice_end;
      end
    end
  end

  // read pointer and slice skipping, each read decided a cycle before it takes port b
  logic [18:0] read_entry;
  logic [17:0] slice_end_word;
  logic        received;
  logic        available;
  logic        read_decide;
  logic [7:0]  read_address;
  logic        read_real;
  logic [1:0]  read_stage;
  logic [1:0]  read_zero;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_owned;
  logic        flush;

  // the next slice's first entries are read ahead, so that the core starts that slice at once and
  // does not wait for the rate buffer. These reads take port b only in cycles that no link word can
  // use, because a read that delays a write holds the whole link.
  localparam int PRELOAD = 12;

  logic [3:0]  preload_issued;
  logic [3:0]  preload_count;
  logic [3:0]  preload_available;
  logic [18:0] preload_written;
  logic [7:0]  preload_address;
  logic [18:0] preload_resume;
  logic        preload_decide;
  logic        preload_issue;
  logic [1:0]  preload_stage;

  // after lost framing the entries past the last received word read as zeros, so that the
  // core runs on to the verified limit and never waits for words that will not come
  // at a slice end the first read of the next slice is decided at once, as the core waits for it
  logic [18:0] start_entry;

  assign start_entry = slice_done ? (preload_ready ? preload_resume : {slice_end_word, 1'b0}) : read_entry;
  assign received = start_entry < {write_word, 1'b0};
  assign available = (received | lost) & (slice_done | (read_entry < {slice_end_word, 1'b0}));
  assign flush = picture_start | slice_done;
  assign fifo_owned = fifo_count + {2'd0, read_issue & ~preload_issue} + {2'd0, read_stage[0]} + {2'd0, read_stage[1]};
  assign read_decide = ~picture_start & available & (slice_done | (fifo_owned < 3'(PREFETCH)));

  // the next slice's entries in the rate buffer are counted a cycle late, which only delays a read
  assign preload_written = {1'b0, write_word} - {1'b0, slice_end_word};
  assign preload_address = {slice_end_word[6:0], 1'b0} + 8'(preload_issued);
  assign preload_decide = ~flush & ~read_decide & ~held_valid & ~word_valid & (preload_issued < preload_available);
  assign preload_ready = (preload_count == 4'(PRELOAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_resume <= 19'd0;
      preload_available <= 4'd0;
      preload_issued <= 4'd0;
      preload_count <= 4'd0;
      preload_issue <= 1'b0;
      preload_stage <= 2'd0;
    end else begin
      preload_resume <= {slice_end_word, 1'b0} + 19'(PRELOAD);
      preload_issue <= preload_decide;
      if (flush || preload_written[18]) begin
        preload_available <= 4'd0;
      end else if (preload_written[17:0] >= 18'(PRELOAD / 2)) begin
        preload_available <= 4'(PRELOAD);
      end else begin
        preload_available <= {preload_written[2:0], 1'b0};
      end
      if (flush) begin
        preload_issued <= 4'd0;
        preload_count <= 4'd0;
        preload_stage <= 2'd0;
      end else begin
        preload_stage <= {preload_stage[0], preload_issue};
        if (preload_decide) begin
          preload_issued <= preload_issued + 4'd1;
        end
        if (preload_stage[1]) begin
          preload_count <= preload_count + 4'd1;
        end
      end
    end
  end

  logic [18:0] buffered_words;

  // a negative difference means the pointer skipped ahead of the writes; the test is registered
  // and keeps one word in hand for the write that may happen meanwhile
  assign buffered_words = {1'b0, write_word} - {1'b0, read_entry[18:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space <= 1'b0;
    end else begin
      space <= buffered_words[18] | (buffered_words[17:0] < 18'd127);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= 19'd0;
      slice_start_word <= 18'd0;
      slice_end_word <= 18'd0;
      read_issue <= 1'b0;
      read_address <= 8'd0;
      read_real <= 1'b0;
      read_stage <= 2'd0;
      read_zero <= 2'd0;
    end else begin
      read_issue <= read_decide | preload_decide;
      read_address <= read_decide ? start_entry[7:0] : preload_address;
      read_real <= read_decide ? received : 1'b1;
      if (picture_start) begin
        read_entry <= 19'd0;
        slice_start_word <= 18'd0;
      end else if (slice_done) begin
        read_entry <= start_entry + {18'd0, read_decide};
        slice_start_word <= slice_end_word;
      end else if (read_decide) begin
        read_entry <= read_entry + 19'd1;
      end
      if (slice_done && !picture_start) begin
        slice_end_word <= slice_end_word + slice_words;
      end else begin
        slice_end_word <= slice_start_word + slice_words;
      end
      if (flush) begin
        read_stage <= 2'd0;
      end else begin
        read_stage <= {read_stage[0], read_issue & ~preload_issue};
      end
      read_zero <= {read_zero[0], ~read_real};
    end
  end

  // prefetch fifo
  logic [31:0] fifo_entry [PREFETCH];
  logic [1:0]  fifo_head;
  logic [31:0] read_data;
  logic        fifo_pop;
  logic        fifo_push;

  assign entry_valid = fifo_count != 3'd0;
  assign entry_data = fifo_entry[fifo_head];
  assign fifo_pop = entry_valid & entry_ready;
  assign fifo_push = read_stage[1];
  assign preload_valid = preload_stage[1];
  assign preload_data = read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      fifo_head <= 2'd0;
    end else if (flush) begin
      fifo_count <= 3'd0;
      fifo_head <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[2'(fifo_head + fifo_count[1:0])] <= read_zero[1] ? 32'd0 : read_data;
    end
  end

  // rate buffer, both ports write a word, port b reads
  logic write_now;

  assign write_now = write_go & ~lost;
  assign bist_read_data = read_data;

  sram_rate_buffer u_rate_buffer (
    .clk          (clk),
    .a_enable     (write_now),
    .a_write      (1'b1),
    .a_address    ({write_word[6:0], 1'b0}),
    .a_data       (held_data[63:32]),
    .b_enable     (write_now | (read_issue & read_real)),
    .b_write      (~read_issue),
    .b_address    (read_issue ? read_address : {write_word[6:0], 1'b1}),
    .b_data       (held_data[31:0]),
    .read_data    (read_data),
    .bist_enable  (bist_enable),
    .bist_men     (bist_men),
    .bist_wen_a   (bist_wen_a),
    .bist_ren_b   (bist_ren_b),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

endmodule
