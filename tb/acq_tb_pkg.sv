// Shared constants and code generators of the top testbench
`timescale 1ns / 1ps

package acq_tb_pkg;

  localparam real CoreRateHz = 105.0e6;
  localparam real RawRateHz = 16.384e6;
  localparam real SpsChipRate = 1.023e6;
  localparam real RsChipRate = 2.046e6;
  localparam real SubcarrierHz = 5.115e6;
  localparam real L5CarrierHz = 1176.45e6;
  localparam real SCarrierHz = 2492.028e6;
  localparam real WordPerHz = 4294967296.0 / 2.048e6;
  localparam real Pi = 3.14159265358979;

  // Register map
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegIrqEn = 12'h00C;
  localparam logic [11:0] RegNoncoh = 12'h010;
  localparam logic [11:0] RegFwdShift = 12'h014;
  localparam logic [11:0] RegInvShift = 12'h018;
  localparam logic [11:0] RegCodeShift = 12'h01C;
  localparam logic [11:0] RegProdShift = 12'h020;
  localparam logic [11:0] RegDopFirst = 12'h024;
  localparam logic [11:0] RegDopStep = 12'h028;
  localparam logic [11:0] RegBins = 12'h02C;
  localparam logic [11:0] RegThresh = 12'h030;
  localparam logic [11:0] RegPhaseTol = 12'h034;
  localparam logic [11:0] RegWindows = 12'h038;
  localparam logic [11:0] RegStamp = 12'h03C;
  localparam logic [11:0] RegSatCfg = 12'h100;
  localparam logic [11:0] RegSatG2 = 12'h104;

  // SPS Gold code: G1 taps 3 and 10, G2 taps 2, 3, 6, 8, 9 and 10, chip G1[10] xor G2[10]
  function automatic logic [1022:0] sps_chips(input logic [9:0] g2_start);
    logic [10:1] g1;
    logic [10:1] g2;
    logic [1022:0] chips;
    g1 = '1;
    g2 = g2_start;
    for (int n = 0; n < 1023; n++) begin
      logic f1;
      logic f2;
      chips[n] = g1[10] ^ g2[10];
      f1 = g1[3] ^ g1[10];
      f2 = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
      g1 = {g1[9:1], f1};
      g2 = {g2[9:1], f2};
    end
    return chips;
  endfunction

  // Restricted-service chips stand in for the security module's secret code
  function automatic logic [1022:0] rs_chips(input logic [5:0] sat, input logic band);
    logic [31:0] state;
    logic [1022:0] chips;
    state = 32'h2545F491 ^ {18'h0, band, 7'h0, sat} * 32'h9E3779B1;
    if (state == 0)
      state = 32'h1;
    for (int n = 0; n < 1023; n++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      chips[n] = state[7];
    end
    return chips;
  endfunction

  function automatic real wrap_points(input real points);
    real wrapped;
    wrapped = points - 2048.0 * $floor(points / 2048.0);
    return wrapped;
  endfunction

  // Shortest distance on the 2,048-point circle
  function automatic real phase_distance(input real a, input real b);
    real d;
    d = wrap_points(a - b);
    if (d > 1024.0)
      d = 2048.0 - d;
    return d;
  endfunction

  function automatic logic [31:0] doppler_word(input real hz);
    real word;
    longint whole;
    word = hz * WordPerHz;
    whole = longint'(word);
    return whole[31:0];
  endfunction

endpackage
