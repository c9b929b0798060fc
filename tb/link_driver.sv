`timescale 1ns/1ps

module link_driver #(
  parameter int DEPTH = 65536
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        link_valid,
  output logic [63:0] link_data,
  output logic        link_first,
  output logic        link_last,
  output logic        link_error,
  input  logic        link_ready
);

  localparam int PRINT_LIMIT = 12;

  logic [67:0] words [DEPTH];
  int          word_count = 0;

  int          gap_percent = 0;
  int          no_gap_from = -1;
  int          no_gap_to = -1;
  bit          abort = 0;
  bit          active = 0;
  longint      cycle = 0;
  realtime     edge_time = -1;
  realtime     last_edge = -1;
  bit          drive_now = 0;
  int          taken = 0;
  int          refused = 0;
  realtime     first_time [64];
  longint      first_cycle [64];
  int          first_count = 0;
  realtime     last_take_time = 0;
  int          after_reset = 0;
  int          reset_cycles = 2;
  int          refused_word = -1;
  longint      take_cycle [DEPTH];
  event        word_taken;
  int          taken_index = -1;
  int          errors = 0;
  int          printed = 0;

  initial drive_idle();

  function automatic void report(input string message);
    errors++;
    if (printed < PRINT_LIMIT) $display("error: %0t link: %s", $realtime, message);
    printed++;
  endfunction

  task automatic load(input string file, input int count);
    logic [67:0] buffer [DEPTH];
    int lines_read;

    if (count > DEPTH) begin
      report($sformatf("%s holds %0d words, more than the bench's %0d", file, count, DEPTH));
      count = DEPTH;
    end
    for (int i = 0; i < DEPTH; i++) buffer[i] = '1;
    $readmemh(file, buffer);
    lines_read = 0;
    while (lines_read < DEPTH && buffer[lines_read][67] === 1'b0) lines_read++;
    if (lines_read != count) report($sformatf("%s has %0d words, meta.hex says %0d", file, lines_read, count));
    for (int i = 0; i < count; i++) words[i] = buffer[i];
    word_count = count;
    taken_index = -1;
  endtask

  function automatic int picture_of(input int word);
    int seen = -1;
    for (int i = 0; i <= word && i < word_count; i++) begin
      if (words[i][64]) seen++;
    end
    return seen;
  endfunction

  function automatic int picture_start(input int picture);
    int seen = 0;
    for (int i = 0; i < word_count; i++) begin
      if (words[i][64]) begin
        if (seen == picture) return i;
        seen++;
      end
    end
    return word_count;
  endfunction

  // port checks

  always @(posedge core_clk) begin
    cycle++;
    last_edge = $realtime;
    if (core_rst_n !== 1'b1) after_reset = reset_cycles;
    if (active && (core_rst_n !== 1'b1 || after_reset > 0)) begin
      if (link_ready !== 1'b0) report("link_ready is not low during a core reset or the two cycles after it");
    end else if (active && link_ready !== 1'b0 && link_ready !== 1'b1) begin
      report("link_ready is unknown");
    end
    if (core_rst_n === 1'b1 && after_reset > 0) after_reset--;
  end

  // word source

  // next drive point, one step after a rising edge, unless the call is already
  // at one or drive_now asks for the first cycle after a reset
  task automatic align();
    realtime since_edge = $realtime - last_edge;
    if (drive_now) begin
      drive_now = 0;
    end else if ($realtime == edge_time) begin
      #1;
    end else if (since_edge < 0.999 || since_edge > 1.001) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  task automatic drive_idle();
    link_valid = 0;
    link_data = {$urandom, $urandom};
    link_first = 1'($urandom);
    link_last = 1'($urandom);
    link_error = 1'($urandom);
  endtask

  task automatic drive_word(input int index);
    link_valid = 1;
    link_data = words[index][63:0];
    link_first = words[index][64];
    link_last = words[index][65];
    link_error = words[index][66];
  endtask

  // called one step after the edge that took the word, index -1 for a word
  // offered from outside the list
  task automatic record_take(input logic first, input int index);
    taken++;
    last_take_time = edge_time;
    taken_index = index;
    -> word_taken;
    if (first) begin
      if (first_count < 64) begin
        first_time[first_count] = edge_time;
        first_cycle[first_count] = cycle;
      end
      first_count++;
    end
  endtask

  // with gap_percent set, link_valid drops at random and the lines carry noise
  task automatic send(input int first, input int last);
    align();
    for (int i = first; i <= last; i++) begin
      forever begin
        if (abort) begin
          drive_idle();
          return;
        end
        if (gap_percent != 0 && !(i >= no_gap_from && i <= no_gap_to) && $urandom_range(99) < gap_percent) drive_idle();
        else drive_word(i);
        @(posedge core_clk);
        edge_time = $realtime;
        if (link_valid && link_ready === 1'b1) begin
          #1;
          take_cycle[i] = cycle;
          record_take(link_first, i);
          break;
        end
        if (link_valid) begin
          refused++;
          refused_word = i;
        end
        #1;
      end
    end
    drive_idle();
  endtask

  // waited is the number of cycles until the word was taken, or -1
  task automatic offer(input logic [67:0] word, input int limit, output int waited);
    align();
    link_valid = 1;
    link_data = word[63:0];
    link_first = word[64];
    link_last = word[65];
    link_error = word[66];
    waited = -1;
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      edge_time = $realtime;
      if (link_ready === 1'b1) begin
        waited = i;
        break;
      end
    end
    #1;
    if (waited >= 0) record_take(link_first, -1);
    drive_idle();
  endtask

endmodule
