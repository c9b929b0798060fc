module output_fifo_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_rst_n,
  input  logic        test_mode,

  input  logic        write_valid,
  input  logic [32:0] write_data,
  output logic [4:0]  free_count,

  output logic [4:0]  write_pointer,
  output logic        write_hold,
  input  logic [4:0]  read_pointer,
  input  logic        read_request,
  input  logic        read_hold,
  input  logic [3:0]  read_address,
  output logic [32:0] read_data
);

  localparam int FIRST_BIT = 30;

  // test_mode bypasses the synchronizers, so the pixel reset then clears this side directly
  logic write_rst_n;

  assign write_rst_n = rst_n & (pixel_rst_n | ~test_mode);

  // read side state and pointer
  logic [1:0] read_state_sync;
  logic       read_request_seen;
  logic       read_hold_seen;
  logic [4:0] read_pointer_sync;

  sync_cell #(
    .WIDTH (2)
  ) u_state_sync (
    .clk   (clk),
    .rst_n (write_rst_n),
    .d     ({read_request, read_hold}),
    .q     (read_state_sync)
  );

  sync_cell #(
    .WIDTH (5)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (write_rst_n),
    .d     (read_pointer),
    .q     (read_pointer_sync)
  );

  assign read_request_seen = read_state_sync[1];
  assign read_hold_seen = read_state_sync[0];

  // hold handshake
  // this side stays empty from a core reset or a seen read request until it sees the read side
  // held with no request
  logic       write_open;
  logic [1:0] settle;
  logic       settled;

  assign write_open = ~write_hold & ~read_request_seen;
  assign settled = settle == 2'd2;

  always_ff @(posedge clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_hold <= 1'b1;
      settle <= 2'd0;
    end else begin
      write_hold <= read_request_seen | (write_hold & ~read_hold_seen);
      if (!write_open) begin
        settle <= 2'd0;
      end else if (!settled) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // read pointer
  // the decoded pointer is registered as a third stage, so that the two-stage request flag raised
  // with a pixel reset is seen no later than a mixed sample of the pointer's clear. it reads zero
  // for two cycles after the write side opens, so that no sample from before the read side's clear
  // is used.
  logic [4:0] read_decoded;
  logic [4:0] read_binary;

  assign read_decoded[4] = read_pointer_sync[4];
  assign read_decoded[3] = read_decoded[4] ^ read_pointer_sync[3];
  assign read_decoded[2] = read_decoded[3] ^ read_pointer_sync[2];
  assign read_decoded[1] = read_decoded[2] ^ read_pointer_sync[1];
  assign read_decoded[0] = read_decoded[1] ^ read_pointer_sync[0];

  always_ff @(posedge clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_binary <= 5'd0;
    end else if (write_open && settled) begin
      read_binary <= read_decoded;
    end else begin
      read_binary <= 5'd0;
    end
  end

  // write pointer
  logic [4:0] write_binary;
  logic [4:0] write_next;
  logic [4:0] occupancy;
  logic       dropping;
  logic       store;

  assign occupancy = write_binary - read_binary;
  assign free_count = write_open ? 5'd16 - occupancy : 5'd16;

  // after a hold pixels are dropped up to the first pixel of a picture
  assign store = write_valid & write_open & (~dropping | write_data[FIRST_BIT]);
  assign write_next = write_binary + 5'd1;

  always_ff @(posedge clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 5'd0;
      write_pointer <= 5'd0;
      dropping <= 1'b1;
    end else if (!write_open) begin
      write_binary <= 5'd0;
      write_pointer <= 5'd0;
      dropping <= 1'b1;
    end else if (store) begin
      write_binary <= write_next;
      write_pointer <= write_next ^ (write_next >> 1);
      dropping <= 1'b0;
    end
  end

  // storage
  logic [32:0] storage [16];

  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_binary[3:0]] <= write_data;
    end
  end

  assign read_data = storage[read_address];

endmodule
