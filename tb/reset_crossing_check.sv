`timescale 1ns/1ps

package reset_crossing_records;

  localparam int PRINT_LIMIT = 20;

  int     errors = 0;
  int     printed = 0;
  int     changes = 0;

  // one entry a bound checker, filled while the bench holds a window open
  bit     window_open = 0;
  string  names [$];
  string  signals [$];
  longint window_edges [$];
  longint last_change_edge [$];
  longint last_value [$];
  longint value_at_open [$];
  bit     changed [$];

  function automatic void report(input string message);
    errors++;
    if (printed < PRINT_LIMIT) $display("reset crossing check: %0t: %s", $realtime, message);
    printed++;
  endfunction

  function automatic int enrol(input string name, input string signal);
    names.push_back(name);
    signals.push_back(signal);
    window_edges.push_back(0);
    last_change_edge.push_back(-1);
    last_value.push_back(-1);
    value_at_open.push_back(-1);
    changed.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void open_window();
    foreach (names[i]) begin
      window_edges[i] = 0;
      last_change_edge[i] = -1;
      changed[i] = 0;
      value_at_open[i] = last_value[i];
    end
    window_open = 1;
  endfunction

  function automatic void close_window();
    window_open = 0;
  endfunction

endpackage

module reset_crossing_check #(
  parameter int    WIDTH = 1,
  parameter string SIGNAL = ""
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] watched
);

  import reset_crossing_records::*;

  int      id = -1;
  realtime edge_time = -1;
  realtime reset_time = -1;
  bit      released = 0;

  initial id = enrol($sformatf("%m"), SIGNAL);

  always @(posedge clk) begin
    edge_time = $realtime;
    if (rst_n === 1'b1) released = 1;
    if (id >= 0 && window_open) window_edges[id]++;
  end

  always @(negedge rst_n) reset_time = $realtime;

  // the signal may move only with a rising edge of its own clock, or as the core reset is asserted
  always @(watched) begin
    if (id >= 0) begin
      if (released && rst_n === 1'b1 && $realtime != edge_time && $realtime != reset_time) begin
        report($sformatf("%s changed to %0d %0.3f ns after a core_clk edge (%s)", SIGNAL, watched, $realtime - edge_time, names[id]));
      end
      changes++;
      last_value[id] = longint'(watched);
      if (window_open) begin
        last_change_edge[id] = window_edges[id];
        changed[id] = 1;
      end
    end
  end

endmodule

bind slice_output reset_crossing_check #(
  .WIDTH  (1),
  .SIGNAL ("output_read")
) u_output_read_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .watched (output_read)
);

// wider than free_count, which the port fills with zeros
bind output_fifo_write reset_crossing_check #(
  .WIDTH  (8),
  .SIGNAL ("free_count")
) u_free_count_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .watched (free_count)
);
