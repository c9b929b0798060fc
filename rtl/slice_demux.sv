module slice_demux (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        picture_start,
  input  logic        framing_lost,
  input  logic        slice_done,
  input  logic [7:0]  chunk_words,
  input  logic [10:0] slice_height,

  input  logic        entry_valid,
  input  logic [31:0] entry_data,
  output logic        entry_ready,
  input  logic [17:0] slice_start_word,
  input  logic        preload_valid,
  input  logic [31:0] preload_data,
  input  logic        preload_ready,

  output logic [2:0]  mux_word_count,
  output logic [47:0] mux_word_0,
  output logic [47:0] mux_word_1,
  output logic [47:0] mux_word_2,
  input  logic [1:0]  mux_word_take,
  output logic [17:0] slice_base_word,
  output logic [287:0] fill_words
);

  localparam int DEPTH = 4;

  logic                  active;
  logic                  flush;
  logic                  room;
  logic                  exhausted;
  logic                  base_taken;
  logic [8:0]            chunk_entry;
  logic [10:0]           slice_chunk;
  logic [1:0]            phase;
  logic [31:0]           hold;
  logic [DEPTH-1:0][47:0] slot;
  logic [2:0]            count;
  logic [1:0]            read_slot;
  logic [1:0]            write_slot;

  assign flush = picture_start | framing_lost | slice_done;
  assign room = (count < 3'(DEPTH));

  // the next slice's first twelve entries: six mux words for the funnels and two for the ring
  localparam int PRELOAD = 12;

  logic [PRELOAD-1:0][31:0] preload;
  logic                     preloaded;
  logic                     preload_wraps;
  logic [8:0]               preload_chunk_entry;

  always_ff @(posedge clk) begin
    if (preload_valid) begin
      preload <= {preload[PRELOAD-2:0], preload_data};
    end
  end

  assign preloaded = slice_done && preload_ready && !picture_start && !framing_lost;
  assign fill_words = preload[PRELOAD-1:PRELOAD-9];

  // with chunks of five or six words the preload ends in the slice's second chunk
  assign preload_wraps = (chunk_words <= 8'd6);
  assign preload_chunk_entry = preload_wraps ? 9'(PRELOAD) - {chunk_words, 1'b0} : 9'(PRELOAD);

  // entry side
  logic        take_entry;
  logic        take_zero;
  logic        step;
  logic [31:0] step_data;
  logic        last_chunk_entry;
  logic        last_slice_chunk;

  assign entry_ready = active && !flush && !exhausted && room;
  assign take_entry = entry_valid && entry_ready;

  // once the slice's entries are used up, zero words keep a damaged stream from waiting forever
  assign take_zero = active && !flush && exhausted && room;
  assign step = take_entry | take_zero;
  assign step_data = take_entry ? entry_data : 32'd0;

  assign last_chunk_entry = (chunk_entry == {chunk_words, 1'b0} - 9'd1);
  assign last_slice_chunk = (slice_chunk == slice_height - 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      exhausted <= 1'b0;
      base_taken <= 1'b0;
      chunk_entry <= 9'd0;
      slice_chunk <= 11'd0;
      slice_base_word <= 18'd0;
    end else if (framing_lost) begin
      active <= 1'b0;
      exhausted <= 1'b0;
      base_taken <= 1'b0;
      chunk_entry <= 9'd0;
      slice_chunk <= 11'd0;
    end else if (picture_start || slice_done) begin
      active <= 1'b1;
      exhausted <= 1'b0;
      base_taken <= 1'b0;
      chunk_entry <= preloaded ? preload_chunk_entry : 9'd0;
      slice_chunk <= (preloaded && preload_wraps) ? 11'd1 : 11'd0;
    end else begin
      // the base is taken in the first cycle of the slice, because a preloaded slice parses its
      // first group before its first entry arrives
      if (active && !base_taken) begin
        base_taken <= 1'b1;
        slice_base_word <= slice_start_word;
      end
      if (take_entry) begin
        if (last_chunk_entry) begin
          chunk_entry <= 9'd0;
          slice_chunk <= slice_chunk + 11'd1;
          if (last_slice_chunk) begin
            exhausted <= 1'b1;
          end
        end else begin
          chunk_entry <= chunk_entry + 9'd1;
        end
      end
    end
  end

  // three entries make two mux words
  logic        word_ready;
  logic [47:0] word;

  assign word_ready = step && (phase != 2'd0);
  assign word = (phase == 2'd1) ? {hold, step_data[31:16]} : {hold[15:0], step_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (flush) begin
      phase <= 2'd0;
    end else if (step) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      hold <= step_data;
    end
  end

  // word ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      read_slot <= 2'd0;
      write_slot <= 2'd0;
    end else if (flush) begin
      count <= preloaded ? 3'd2 : 3'd0;
      read_slot <= 2'd0;
      write_slot <= preloaded ? 2'd2 : 2'd0;
    end else begin
      count <= count - 3'(mux_word_take) + 3'(word_ready);
      read_slot <= read_slot + mux_word_take;
      if (word_ready) begin
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (preloaded) begin
      slot[0] <= {preload[2], preload[1][31:16]};
      slot[1] <= {preload[1][15:0], preload[0]};
    end else if (word_ready) begin
      slot[write_slot] <= word;
    end
  end

  assign mux_word_count = count;
  assign mux_word_0 = slot[read_slot];
  assign mux_word_1 = slot[read_slot + 2'd1];
  assign mux_word_2 = slot[read_slot + 2'd2];

endmodule
