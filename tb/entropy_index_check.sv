`timescale 1ns/1ps

module entropy_index_check (
  input logic            clk,
  input logic            rst_n,
  input logic            fullness_phase,
  input logic [2:0][3:0] parsed_coded
);

  localparam int LARGEST_SIZE = 11;

  longint groups = 0;
  longint uses [16] = '{default: 0};
  int     largest = 0;

  // signed_field reads bit size - 1, and its result is kept only in the cycle that registers the group
  for (genvar k = 0; k < 3; k++) begin : gen_substream
    size_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        fullness_phase |-> parsed_coded[k] <= 4'(LARGEST_SIZE))
      else $error("index check: %m: size %0d in substream %0d is past %0d", $sampled(parsed_coded[k]), k, LARGEST_SIZE);
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && fullness_phase === 1'b1) begin
      groups++;
      for (int k = 0; k < 3; k++) begin
        if (int'(parsed_coded[k]) > largest) largest = int'(parsed_coded[k]);
        uses[parsed_coded[k]]++;
      end
    end
  end

  final begin
    string counts = "";
    for (int size = 0; size <= LARGEST_SIZE; size++) counts = {counts, $sformatf(" %0d", uses[size])};
    $display("index use: %m: %0d groups, largest size %0d, substreams by size 0 to %0d:%s", groups, largest, LARGEST_SIZE, counts);
  end

endmodule

bind slice_entropy entropy_index_check u_index_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .fullness_phase (fullness_phase),
  .parsed_coded   (parsed_coded)
);
