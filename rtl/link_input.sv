module link_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_valid,
  input  logic [63:0] link_data,
  input  logic        link_first,
  input  logic        link_last,
  input  logic        link_error,
  output logic        link_ready,

  output logic        input_valid,
  output logic [63:0] input_data,
  output logic        input_first,
  output logic        input_last,
  output logic        input_error,
  input  logic        input_take,
  output logic        first_taken
);

  // port registers
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_first;
  logic        port_last;
  logic        port_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= link_valid && link_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= link_data;
    port_first <= link_first;
    port_last <= link_last;
    port_error <= link_error;
  end

  assign first_taken = port_valid && port_first;

  // two-entry skid queue
  // the space check behind link_ready is registered, so a word taken at the port can still
  // land after the router has stopped, and up to two words wait here
  logic [1:0][66:0] queue;
  logic [1:0]       queue_valid;
  logic [66:0]      port_word;
  logic             from_queue;
  logic             port_queued;

  assign port_word = {port_first, port_last, port_error, port_data};
  assign from_queue = queue_valid[0];
  assign input_valid = from_queue || port_valid;
  assign {input_first, input_last, input_error, input_data} = from_queue ? queue[0] : port_word;
  assign port_queued = port_valid && (from_queue || !input_take);

  logic [1:0] queue_valid_next;

  always_comb begin
    case ({port_queued, from_queue && input_take})
      2'b01: queue_valid_next = {1'b0, queue_valid[1]};
      2'b10: queue_valid_next = queue_valid[0] ? 2'b11 : 2'b01;
      default: queue_valid_next = queue_valid;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue && input_take) begin
      queue[0] <= port_queued && !queue_valid[1] ? port_word : queue[1];
      if (port_queued && queue_valid[1]) begin
        queue[1] <= port_word;
      end
    end else if (port_queued) begin
      if (queue_valid[0]) begin
        queue[1] <= port_word;
      end else begin
        queue[0] <= port_word;
      end
    end
  end

  // ready only while the queue can take the word in flight and one more
  // a link_first word that must wait for the previous picture stays at the head of the queue,
  // so the words behind it are refused one cycle later and link_ready stays a register output
  logic space_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_blocked <= 1'b1;
    end else begin
      space_blocked <= queue_valid_next[0];
    end
  end

  assign link_ready = !space_blocked;

endmodule
