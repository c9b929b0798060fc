module output_fifo_read (
  input  logic        pixel_clk,
  input  logic        pixel_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [4:0]  write_pointer,
  input  logic        write_hold,
  output logic [4:0]  read_pointer,
  output logic        read_request,
  output logic        read_hold,
  output logic [3:0]  read_address,
  input  logic [32:0] read_data,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [29:0] pix_data,
  output logic        pix_first,
  output logic        pix_line_end,
  output logic        pix_concealed
);

  // test_mode bypasses the synchronizers, so the core reset then clears this side directly
  logic read_rst_n;

  assign read_rst_n = pixel_rst_n & (rst_n | ~test_mode);

  // write side hold and pointer
  logic       write_hold_seen;
  logic [4:0] write_pointer_sync;

  sync_cell #(
    .WIDTH (1)
  ) u_hold_sync (
    .clk   (pixel_clk),
    .rst_n (read_rst_n),
    .d     (write_hold),
    .q     (write_hold_seen)
  );

  sync_cell #(
    .WIDTH (5)
  ) u_write_sync (
    .clk   (pixel_clk),
    .rst_n (read_rst_n),
    .d     (write_pointer),
    .q     (write_pointer_sync)
  );

  // hold handshake
  // read_request stays up after a pixel reset until the write side is seen holding, so that the
  // write side clears even where core_clk is stopped through the whole reset
  logic       read_open;
  logic [1:0] settle;
  logic       settled;

  assign read_open = ~read_hold & ~write_hold_seen;
  assign settled = settle == 2'd2;

  always_ff @(posedge pixel_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_request <= 1'b1;
      read_hold <= 1'b1;
      settle <= 2'd0;
    end else begin
      read_request <= read_request & ~write_hold_seen;
      read_hold <= read_request | write_hold_seen;
      if (!read_open) begin
        settle <= 2'd0;
      end else if (!settled) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // write pointer third stage, zero for two cycles after this side opens, as on the write side
  logic [4:0] write_seen;

  always_ff @(posedge pixel_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_seen <= 5'd0;
    end else if (read_open && settled) begin
      write_seen <= write_pointer_sync;
    end else begin
      write_seen <= 5'd0;
    end
  end

  // read pointer
  logic [4:0] read_binary;
  logic [4:0] read_next;
  logic       empty;
  logic       pop;

  assign empty = ~read_open | (read_pointer == write_seen);
  assign pop = ~empty & (~pix_valid | pix_ready);
  assign read_next = read_binary + 5'd1;
  assign read_address = read_binary[3:0];

  always_ff @(posedge pixel_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 5'd0;
      read_pointer <= 5'd0;
    end else if (!read_open) begin
      read_binary <= 5'd0;
      read_pointer <= 5'd0;
    end else if (pop) begin
      read_binary <= read_next;
      read_pointer <= read_next ^ (read_next >> 1);
    end
  end

  // output registers
  // a write side hold drops pix_valid on a pixel_clk edge, withdrawing a pixel not yet taken
  always_ff @(posedge pixel_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= 30'd0;
      pix_first <= 1'b0;
      pix_line_end <= 1'b0;
      pix_concealed <= 1'b0;
    end else begin
      if (pop) begin
        pix_valid <= 1'b1;
        pix_data <= read_data[29:0];
        pix_first <= read_data[30];
        pix_line_end <= read_data[31];
        pix_concealed <= read_data[32];
      end else if (pix_ready || !read_open) begin
        pix_valid <= 1'b0;
      end
    end
  end

endmodule
