module slice_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pixel_clk,
  input  logic        pixel_rst_n,

  input  logic        output_valid,
  input  logic [10:0] output_width,
  input  logic        output_wide,
  input  logic        output_first,
  input  logic [10:0] output_conceal_start,
  output logic        output_read,
  output logic [8:0]  output_address,
  input  logic [63:0] output_data,
  input  logic        output_data_valid,
  output logic        output_release,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [29:0] pix_data,
  output logic        pix_first,
  output logic        pix_line_end,
  output logic        pix_concealed
);

  // output line reads, issued only when the fifo is sure to take both pixels
  logic [4:0]  free_count;
  logic [4:0]  pending;
  logic [8:0]  read_word;
  logic        read_gap;
  logic        selecting_high;
  logic [10:0] select_x;
  logic        select_valid;
  logic        fifo_write;
  logic        words_left;

  // the line description is registered, as it holds for several cycles before the first pixel
  logic [10:0] last_x;
  logic [10:0] conceal_start;
  logic        first_line;
  logic        wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_x <= 11'd0;
      conceal_start <= 11'd0;
      first_line <= 1'b0;
      wide <= 1'b0;
    end else begin
      last_x <= output_width - 11'd1;
      conceal_start <= output_conceal_start;
      first_line <= output_first;
      wide <= output_wide;
    end
  end

  assign words_left = read_word != output_width[9:1];
  assign output_read = output_valid & words_left & ~read_gap & (free_count >= pending + 5'd2);
  assign output_address = read_word;
  assign select_valid = output_data_valid | selecting_high;
  assign output_release = select_valid & (select_x == last_x);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 9'd0;
      read_gap <= 1'b0;
      pending <= 5'd0;
      selecting_high <= 1'b0;
      select_x <= 11'd0;
    end else begin
      read_gap <= output_read;
      pending <= pending + (output_read ? 5'd2 : 5'd0) - {4'd0, fifo_write};
      selecting_high <= output_data_valid;
      if (output_release) begin
        read_word <= 9'd0;
        select_x <= 11'd0;
      end else begin
        if (output_read) begin
          read_word <= read_word + 9'd1;
        end
        if (select_valid) begin
          select_x <= select_x + 11'd1;
        end
      end
    end
  end

  // ycocg-r to rgb
  logic [31:0]        pixel;
  logic signed [13:0] luma;
  logic signed [13:0] co;
  logic signed [13:0] cg;
  logic signed [13:0] t;
  logic signed [13:0] green;
  logic signed [13:0] blue;
  logic signed [13:0] red;
  logic signed [13:0] offset;
  logic signed [13:0] top;

  assign pixel = selecting_high ? output_data[63:32] : output_data[31:0];
  assign offset = wide ? 14'sd1024 : 14'sd256;
  assign top = wide ? 14'sd1023 : 14'sd255;
  assign luma = $signed({4'd0, pixel[31:22]});
  assign co = $signed({3'd0, pixel[21:11]}) - offset;
  assign cg = $signed({3'd0, pixel[10:0]}) - offset;
  assign t = luma - (cg >>> 1);
  assign green = cg + t;
  assign blue = t - (co >>> 1);
  assign red = co + blue;

  function automatic logic [9:0] scale(input logic signed [13:0] value, input logic signed [13:0] limit, input logic wide);
    logic [9:0] clamped;
    if (value < 0) begin
      clamped = 10'd0;
    end else if (value > limit) begin
      clamped = limit[9:0];
    end else begin
      clamped = value[9:0];
    end
    return wide ? clamped : {clamped[7:0], 2'd0};
  endfunction

  // converted pixel register
  logic        converted_valid;
  logic [32:0] converted;

  assign fifo_write = converted_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      converted_valid <= 1'b0;
      converted <= 33'd0;
    end else begin
      converted_valid <= select_valid;
      if (select_valid) begin
        converted[29:20] <= scale(red, top, wide);
        converted[19:10] <= scale(green, top, wide);
        converted[9:0] <= scale(blue, top, wide);
        converted[30] <= first_line & (select_x == 11'd0);
        converted[31] <= select_x == last_x;
        converted[32] <= select_x >= conceal_start;
      end
    end
  end

  // clock crossing fifo
  logic [4:0]  write_pointer;
  logic        write_hold;
  logic [4:0]  read_pointer;
  logic        read_request;
  logic        read_hold;
  logic [3:0]  read_address;
  logic [32:0] read_data;

  output_fifo_write u_fifo_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .pixel_rst_n   (pixel_rst_n),
    .test_mode     (test_mode),
    .write_valid   (fifo_write),
    .write_data    (converted),
    .free_count    (free_count),
    .write_pointer (write_pointer),
    .write_hold    (write_hold),
    .read_pointer  (read_pointer),
    .read_request  (read_request),
    .read_hold     (read_hold),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  output_fifo_read u_fifo_read (
    .pixel_clk     (pixel_clk),
    .pixel_rst_n   (pixel_rst_n),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .write_pointer (write_pointer),
    .write_hold    (write_hold),
    .read_pointer  (read_pointer),
    .read_request  (read_request),
    .read_hold     (read_hold),
    .read_address  (read_address),
    .read_data     (read_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_first     (pix_first),
    .pix_line_end  (pix_line_end),
    .pix_concealed (pix_concealed)
  );

endmodule
