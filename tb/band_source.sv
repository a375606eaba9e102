// Front end of one band: clock, satellites in noise, 2-bit samples
`timescale 1ns / 1ps

module band_source
  import acq_tb_pkg::*;
#(
  parameter real CarrierHz = 1176.45e6
) (
  input logic rst_n,
  output logic clk,
  output logic [1:0] sample_i,
  output logic [1:0] sample_q
);

  localparam int MaxSignals = 4;

  // Clock settings
  real period_ns = 61.035;
  real start_ns = 0.0;
  logic go = 1'b0;
  logic stop_request = 1'b0;
  logic stop_high = 1'b0;
  logic stopped = 1'b0;
  longint edges = 0;
  longint total_edges = 0;
  realtime last_edge_ns = 0.0;
  realtime ring_full_ns = 0.0;
  realtime ring_half_ns = 0.0;

  // Signals
  logic signal_on [MaxSignals] = '{default: 1'b0};
  logic signal_boc [MaxSignals];
  logic [1022:0] signal_chips [MaxSignals];
  real signal_doppler [MaxSignals];
  real signal_chip0 [MaxSignals];
  real signal_amplitude [MaxSignals];
  real signal_carrier0 [MaxSignals];
  real threshold = 1.0;
  logic noise_on = 1'b1;

  // Noise that repeats every BOC window, from a hash of held_seed and the sample's place in the window,
  // while held_seed is not 0. tests/cases/acq_bumpjump/held_noise.py draws the same numbers.
  int unsigned held_seed = 0;

  // One fixed sample on every edge in place of the signals
  logic fixed_on = 1'b0;
  logic [1:0] fixed_i = 2'b00;
  logic [1:0] fixed_q = 2'b00;

  // Or a pattern of 16 samples repeated from the band reset
  logic pattern_on = 1'b0;
  logic [1:0] pattern_i [16];
  logic [1:0] pattern_q [16];

  initial begin
    clk = 1'b0;
    sample_i = 2'b00;
    sample_q = 2'b00;
    wait (go);
    #(start_ns);
    forever begin
      real high_ns;
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      clk = 1'b1;
      #(high_ns);
      if (stop_request && stop_high) begin
        stopped = 1'b1;
        wait (!stop_request);
        stopped = 1'b0;
      end
      clk = 1'b0;
      #(period_ns - high_ns);
      if (stop_request && !stop_high) begin
        stopped = 1'b1;
        wait (!stop_request);
        stopped = 1'b0;
      end
    end
  end

  // Signal settings
  task automatic add_signal(input int index, input logic boc, input logic [1022:0] chips, input real doppler_hz,
                            input real code_points_at_zero, input real cn0_dbhz);
    signal_on[index] = 1'b1;
    signal_boc[index] = boc;
    signal_chips[index] = chips;
    signal_doppler[index] = doppler_hz;
    signal_chip0[index] = code_points_at_zero * 1023.0 / 2048.0;
    signal_amplitude[index] = $sqrt(2.0 * (10.0 ** (cn0_dbhz / 10.0)) / RawRateHz);
    signal_carrier0[index] = 2.0 * Pi * real'($urandom % 1000) / 1000.0;
  endtask

  function automatic real chip_position(input int index, input real time_ns);
    real rate;
    rate = signal_boc[index] ? RsChipRate : SpsChipRate;
    return signal_chip0[index] + time_ns * 1.0e-9 * rate * (1.0 + signal_doppler[index] / CarrierHz);
  endfunction

  // Code phase in 1/2,048 of a period of the sample taken at time_ns
  function automatic real code_points(input int index, input real time_ns);
    return wrap_points(chip_position(index, time_ns) * 2048.0 / 1023.0);
  endfunction

  function automatic real gauss();
    real sum;
    sum = 0.0;
    for (int k = 0; k < 4; k++)
      sum += real'($urandom % 65536) / 65536.0 - 0.5;
    return sum * 1.7320508;
  endfunction

  function automatic real held_gauss(input longint place, input int part);
    real sum;
    sum = 0.0;
    for (int draw = 0; draw < 4; draw++) begin
      int unsigned state;
      state = (held_seed * 32'h9E3779B1 + 32'(place) * 8 + 32'(part) * 4 + 32'(draw)) ^ 32'h2545F491;
      if (state == 0)
        state = 1;
      repeat (2) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
      end
      sum += real'(state % 65536) / 65536.0 - 0.5;
    end
    return sum * 1.7320508;
  endfunction

  function automatic logic [1:0] quantize(input real value);
    logic [1:0] code;
    code[1] = value < 0.0;
    code[0] = (value < 0.0 ? -value : value) >= threshold;
    return code;
  endfunction

  // One sample per rising edge, changing 3 ns to 27 ns after it
  always @(posedge clk) begin
    real next_ns;
    real in_phase;
    real quadrature;
    realtime delay;
    if (rst_n !== 1'b1)
      edges = 0;
    else
      edges++;
    total_edges++;
    last_edge_ns = $realtime;
    if (edges > 0 && edges % 8192 == 0)
      ring_half_ns = $realtime;
    if (edges > 0 && edges % 16384 == 0)
      ring_full_ns = $realtime;
    next_ns = $realtime + period_ns;
    in_phase = noise_on ? gauss() : 0.0;
    quadrature = noise_on ? gauss() : 0.0;

    // The sample computed here is taken at the next edge, ring sample edges - 1
    if (held_seed != 0) begin
      in_phase = held_gauss((edges - 1) % 8192, 0);
      quadrature = held_gauss((edges - 1) % 8192, 1);
    end
    for (int s = 0; s < MaxSignals; s++) begin
      if (signal_on[s]) begin
        real position;
        real value;
        real angle;
        int chip;
        position = chip_position(s, next_ns);
        chip = int'($floor(position)) % 1023;
        if (chip < 0)
          chip += 1023;
        value = signal_chips[s][chip] ? -1.0 : 1.0;
        if (signal_boc[s]) begin
          real sub;
          sub = position * SubcarrierHz / RsChipRate;
          if (sub - $floor(sub) >= 0.5)
            value = -value;
        end
        angle = 2.0 * Pi * signal_doppler[s] * next_ns * 1.0e-9 + signal_carrier0[s];
        in_phase += signal_amplitude[s] * value * $cos(angle);
        quadrature += signal_amplitude[s] * value * $sin(angle);
      end
    end
    delay = 3.0 + real'($urandom % 24000) / 1000.0;
    #(delay);
    if (pattern_on) begin
      sample_i = pattern_i[int'(edges % 16)];
      sample_q = pattern_q[int'(edges % 16)];
    end else begin
      sample_i = fixed_on ? fixed_i : quantize(in_phase);
      sample_q = fixed_on ? fixed_q : quantize(quadrature);
    end
  end

  // Clock control
  task automatic stop_clock(input logic high);
    stop_high = high;
    stop_request = 1'b1;
    wait (stopped);
  endtask

  task automatic restart_clock();
    stop_request = 1'b0;
    wait (!stopped);
  endtask

endmodule
