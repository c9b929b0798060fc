`timescale 1ns/1ps

module overrun_latency_check #(
  parameter int SLICE_COUNT = 3
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [SLICE_COUNT-1:0]      parsed,
  input logic [SLICE_COUNT-1:0]      overrun,
  input logic [SLICE_COUNT-1:0]      waiting,
  input logic [SLICE_COUNT-1:0][15:0] count,
  input logic                        irq,
  input logic                        flag
);

  localparam longint LIMIT = 64;

  longint cycle = 0;
  longint events [SLICE_COUNT] = '{default: 0};
  longint largest [SLICE_COUNT] = '{default: -1};
  longint largest_waits [SLICE_COUNT] = '{default: 0};

  // per slice, from the parse of the latest group that overran after one that did not
  bit          armed [SLICE_COUNT] = '{default: 0};
  bit          counted [SLICE_COUNT] = '{default: 0};
  bit          previous_overrun [SLICE_COUNT] = '{default: 0};
  longint      parse_cycle [SLICE_COUNT];
  longint      waits [SLICE_COUNT];
  bit          irq_seen [SLICE_COUNT];
  bit          flag_seen [SLICE_COUNT];
  logic [15:0] previous_count [SLICE_COUNT] = '{default: 16'd0};

  // A parse that later loses to a chunk failure or lost framing is never
  // counted, so each increment of OVERRUNS is matched to the latest parse, and
  // the status bits are then held to the same bound. Either bit may already be
  // set by an earlier overrun, which meets the bound at once.
  always @(posedge clk) begin
    cycle++;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (rst_n !== 1'b1) begin
        armed[s] = 0;
        counted[s] = 0;
        previous_overrun[s] = 0;
        previous_count[s] = 16'd0;
        continue;
      end

      if (armed[s]) begin
        longint latency;
        if (waiting[s] === 1'b1) waits[s]++;
        irq_seen[s] |= irq === 1'b1;
        flag_seen[s] |= flag === 1'b1;
        latency = cycle - parse_cycle[s] - waits[s];
        if (count[s] !== previous_count[s] && count[s] !== 16'd0) begin
          counted[s] = 1;
          events[s]++;
          if (latency > largest[s]) begin
            largest[s] = latency;
            largest_waits[s] = waits[s];
          end
          if (latency > LIMIT) $error("overrun check: %m: slice %0d counted its overrun %0d cycles after the parse, %0d wait cycles left out, past %0d", s, latency, waits[s], LIMIT);
        end
        if (counted[s] && latency >= LIMIT) begin
          if (!irq_seen[s]) $error("overrun check: %m: IRQ_STATUS.OVERRUN still clear %0d cycles after slice %0d overran", latency, s);
          if (!flag_seen[s]) $error("overrun check: %m: STATUS.OVERRUN still clear %0d cycles after slice %0d overran", latency, s);
        end
        if (counted[s] && (latency >= LIMIT || (irq_seen[s] && flag_seen[s]))) armed[s] = 0;
      end else if (count[s] !== previous_count[s] && count[s] !== 16'd0) begin
        $error("overrun check: %m: slice %0d counted an overrun with no overrunning group parsed", s);
      end

      if (parsed[s] === 1'b1) begin
        if (overrun[s] === 1'b1 && !previous_overrun[s]) begin
          armed[s] = 1;
          counted[s] = 0;
          parse_cycle[s] = cycle;
          waits[s] = 0;
          irq_seen[s] = 0;
          flag_seen[s] = 0;
        end
        previous_overrun[s] = overrun[s] === 1'b1;
      end
      previous_count[s] = count[s];
    end
  end

  final begin
    longint worst;
    worst = -1;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      $display("overrun latency: %m: slice %0d: %0d overruns counted, largest %0d cycles from the parse with %0d wait cycles left out",
               s, events[s], largest[s], largest_waits[s]);
      if (largest[s] > worst) worst = largest[s];
    end
    if (worst >= 0) $display("FIGURE overrun_latency_cycles %0d", worst);
  end

endmodule

bind hawkfish_dsc overrun_latency_check u_overrun_latency_check (
  .clk     (core_clk),
  .rst_n   (core_rst_n),
  .parsed  ({gen_slice[2].u_slice.u_entropy.fullness_phase, gen_slice[1].u_slice.u_entropy.fullness_phase,
             gen_slice[0].u_slice.u_entropy.fullness_phase}),
  .overrun ({gen_slice[2].u_slice.u_entropy.overrun, gen_slice[1].u_slice.u_entropy.overrun,
             gen_slice[0].u_slice.u_entropy.overrun}),
  .waiting (count_wait),
  .count   ({u_config.overrun_count[2], u_config.overrun_count[1], u_config.overrun_count[0]}),
  .irq     (u_config.overrun_irq),
  .flag    (u_config.overrun_flag)
);
