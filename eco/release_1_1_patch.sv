// Release 1.1's change as logic beside release 1.0.1's routed netlist: the functional ECO.
//
// The ports are nets of release 1.0.1's layout (eco/release_1_1_patch.bind names each), and the
// outputs drive some of them anew. This is not part of the RTL: rtl/ holds release 1.1 as a
// whole, and the patched layout netlist is proved equal to it and to its synthesis. Each part
// names the RTL that it stands for.
//
// The "old" inputs carry what release 1.0.1's gates compute on a net that the patch drives anew.

module release_1_1_patch (
  input  logic              clk,
  input  logic              rst_n,

  // slice_entropy: the group's mark and its overrun bit
  input  logic [2:0]        fullness_phase,
  input  logic [2:0][17:0]  fetched_words,       // fetched_bits[23:6]
  input  logic [2:0][17:0]  slice_words,         // slice_input's slice_words
  input  logic [2:0][17:0]  slice_base_word,
  input  logic [2:0][17:0]  held_mark_d_old,     // D of held.mark, release 1.0.1
  output logic [2:0][17:0]  held_mark_d,

  // slice_reconstruct: the overrun bit along the group queue and the pipeline
  input  logic [2:0]        group_take,
  input  logic [2:0][2:0]   queue_tail,
  input  logic [2:0][2:0]   queue_head,
  input  logic [2:0]        consume,
  input  logic [2:0]        r_enable,            // advance && p_valid

  // slice_lines: the writer's overrun branch
  input  logic [2:0]        write_branch,        // search_fresh, no idle hit, held pixel kept, writer ready
  input  logic [2:0]        lost_mode,
  input  logic [2:0][17:0]  held_mark,
  input  logic [2:0][17:0]  verified_words,
  input  logic [2:0]        failure_valid,
  input  logic [2:0][17:0]  failure_word,
  input  logic [2:0]        held_trigger_old,
  output logic [2:0]        held_trigger,
  input  logic [2:0][1:0]   decode_write_old,    // both copies, where synthesis made two
  output logic [2:0][1:0]   decode_write,
  input  logic [2:0]        record_trigger,
  output logic [2:0]        trigger_old,         // for the failure pop, which the overrun leaves as it was
  output logic [2:0]        trigger_old_n,
  input  logic [2:0]        pixel_valid,
  input  logic [2:0]        pixel_ready,         // after the patch
  input  logic              picture_start,

  // config_regs: counters, status, interrupt and reads
  input  logic              request,
  input  logic              request_write,
  input  logic              answer_pending,
  input  logic              cfg_ack,
  input  logic              answer_wait,
  input  logic [9:0]        request_word,
  input  logic [4:0]        request_data,
  input  logic              picture_take,
  input  logic              cfg_irq_d_old,
  output logic              cfg_irq_d,
  input  logic [15:0]       answer_data_d_old,
  output logic [15:0]       answer_data_d
);

  // slice_entropy, slice_reconstruct and slice_lines of each slice decoder
  logic [2:0] count_overrun;

  for (genvar s = 0; s < 3; s++) begin : gen_slice
    // slice_entropy: overrun = fetched_words >= slice_words; the mark is then the slice's last word
    logic overrun;
    logic held_overrun_e;
    logic [17:0] last_word;

    assign overrun = fetched_words[s] >= slice_words[s];
    assign last_word = slice_base_word[s] + slice_words[s] - 18'd1;
    assign held_mark_d[s] = (fullness_phase[s] && overrun) ? last_word : held_mark_d_old[s];

    always_ff @(posedge clk) begin
      if (fullness_phase[s]) begin
        held_overrun_e <= overrun;
      end
    end

    // slice_reconstruct: queue_overrun, p_overrun, r_overrun
    logic [6:0] queue_overrun;
    logic       p_overrun;
    logic       r_overrun;

    always_ff @(posedge clk) begin
      for (int i = 0; i < 7; i++) begin
        if (group_take[s] && queue_tail[s] == 3'(i)) begin
          queue_overrun[i] <= held_overrun_e;
        end
      end
      // queue_head never reaches 7; there the patch reads what release 1.1's synthesized netlist
      // reads, so that the two compare equal register by register
      if (consume[s]) begin
        p_overrun <= (queue_head[s] == 3'd7) ? (queue_overrun[3] | queue_overrun[5] | queue_overrun[6])
                                             : queue_overrun[queue_head[s]];
      end
      if (r_enable[s]) begin
        r_overrun <= p_overrun;
      end
    end

    // slice_lines: the overrun branch comes after lost framing and the slice's own failed chunk
    logic held_overrun_l;
    logic held_frame;
    logic held_chunk;
    logic overrun_trigger;

    assign held_frame = lost_mode[s] & (held_mark[s] >= verified_words[s]);
    assign held_chunk = failure_valid[s] & (held_mark[s] >= failure_word[s]);
    assign overrun_trigger = write_branch[s] & ~held_frame & ~held_chunk & held_overrun_l;

    // the branch triggers concealment instead of writing, and takes no failure entry
    assign held_trigger[s] = held_trigger_old[s] | overrun_trigger;
    assign decode_write[s] = decode_write_old[s] & {2{~held_overrun_l}};
    // The failure pop is what it was: the overrun's trigger takes no failure entry, and where it
    // comes no other trigger can (the writer's branch excludes the record search's).
    assign trigger_old[s] = record_trigger[s] | held_trigger_old[s];
    assign trigger_old_n[s] = ~trigger_old[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_overrun_l <= 1'b0;
        count_overrun[s] <= 1'b0;
      end else begin
        if (pixel_valid[s] && pixel_ready[s]) begin
          held_overrun_l <= r_overrun;
        end
        count_overrun[s] <= overrun_trigger & ~picture_start;
      end
    end
  end

  // config_regs
  logic       take;
  logic       write;
  logic       clear;
  logic       select_ctrl;
  logic       select_irq_status;
  logic       select_irq_enable;
  logic [2:0] overrun_staged;
  logic       overrun_event;
  logic       overrun_flag;
  logic       overrun_irq;
  logic       overrun_irq_enable;
  logic [15:0] overrun_count [3];

  assign take = request && !answer_pending && !cfg_ack && !answer_wait;
  assign write = take && request_write;
  assign select_ctrl = (request_word == 10'h004);
  assign select_irq_status = (request_word == 10'h006);
  assign select_irq_enable = (request_word == 10'h007);
  assign clear = write && select_ctrl && request_data[2];
  assign overrun_event = |overrun_staged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_staged <= '0;
      overrun_flag <= 1'b0;
      overrun_irq <= 1'b0;
      overrun_irq_enable <= 1'b0;
      for (int s = 0; s < 3; s++) begin
        overrun_count[s] <= 16'd0;
      end
    end else begin
      overrun_staged <= count_overrun;
      if (overrun_event) begin
        overrun_flag <= 1'b1;
      end else if (picture_take) begin
        overrun_flag <= 1'b0;
      end
      overrun_irq <= (overrun_irq & ~(write & select_irq_status & request_data[4])) | overrun_event;
      if (write && select_irq_enable) begin
        overrun_irq_enable <= request_data[4];
      end
      for (int s = 0; s < 3; s++) begin
        if (clear) begin
          overrun_count[s] <= 16'd0;
        end else if (overrun_staged[s]) begin
          overrun_count[s] <= overrun_count[s] + 16'd1;
        end
      end
    end
  end

  assign cfg_irq_d = cfg_irq_d_old | (overrun_irq & overrun_irq_enable);

  // Release 1.0.1 reads 0 at these places: the overrun counters (counter 6 of each slice) and
  // bit 4 of STATUS, IRQ_STATUS and IRQ_ENABLE.
  logic [15:0] added_read;

  always_comb begin
    added_read = 16'd0;
    for (int s = 0; s < 3; s++) begin
      if (request_word == {5'b00010, 2'(s), 3'd6}) begin
        added_read = overrun_count[s];
      end
    end
    case (request_word)
      10'h005: added_read[4] = overrun_flag;
      10'h006: added_read[4] = overrun_irq;
      10'h007: added_read[4] = overrun_irq_enable;
      default: ;
    endcase
  end

  assign answer_data_d = answer_data_d_old | added_read;

endmodule
