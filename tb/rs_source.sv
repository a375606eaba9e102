// Security module: restricted-service chips on request, with stale beats on demand
`timescale 1ns / 1ps

module rs_source
  import acq_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic rs_req,
  input logic [5:0] rs_req_id,
  input logic rs_req_band,
  input logic [1:0] rs_req_tag,
  input logic rs_ready,
  output logic rs_valid,
  output logic rs_first,
  output logic [1:0] rs_tag,
  output logic [7:0] rs_chip
);

  // Fault settings
  int stale_beats = 0;
  int headless_beats = 0;
  int restart_beats = 0;
  int restart_request = 1;
  int gap_percent = 0;
  logic monitor_on = 1'b0;

  // Held answers: the last beat of a code waits for the core cycle in release_cycle, indefinitely while that
  // is negative. The key names the band, the satellite and which of its codes (hold_key). Cycles count
  // rising clock edges from time 0.
  longint release_cycle [int];
  longint cycle = 0;

  // Held beats as they went: the last cycle in which each waited for its release, and the cycle it was taken
  longint hold_waited [int];
  longint hold_taken [int];

  function automatic int hold_key(input logic band, input logic [5:0] sat, input int match);
    return int'({band, sat}) * 64 + match;
  endfunction

  int errors = 0;
  int requests = 0;
  int answers = 0;
  int requests_of [int];

  logic [24:0] beat_queue [$];
  logic request_q = 1'b0;
  logic [8:0] request_key;
  logic [1:0] last_tag;
  logic have_last_tag = 1'b0;
  logic [1:0] next_tag = 2'd0;
  logic started = 1'b0;
  int real_left = 0;
  logic expect_drop = 1'b0;

  initial begin
    rs_valid = 1'b0;
    rs_first = 1'b0;
    rs_tag = 2'b00;
    rs_chip = 8'h00;
  end

  task automatic fault(input string message);
    errors++;
    if (errors <= 10)
      $display("[%0t] error: rs port: %s", $time, message);
  endtask

  function automatic logic [24:0] beat(input logic first, input logic [1:0] tag, input logic [7:0] chips);
    return {14'd0, first, tag, chips};
  endfunction

  always @(posedge clk)
    cycle++;

  // Queue one answer: stale and headless beats first when asked for
  task automatic queue_answer(input logic [5:0] id, input logic band, input logic [1:0] tag);
    logic [1022:0] chips;
    logic [1023:0] padded;
    logic [1:0] old_tag;
    int held;
    chips = rs_chips(id, band);
    padded = {1'b0, chips};
    held = hold_key(band, id, requests_of[{band, id}] - 1);
    if (!release_cycle.exists(held))
      held = -1;
    old_tag = have_last_tag ? last_tag : tag + 2'd1;
    if (old_tag == tag)
      old_tag = tag + 2'd2;
    for (int k = 0; k < stale_beats; k++)
      beat_queue.push_back(beat(k == stale_beats / 2, old_tag, 8'($urandom)));
    for (int k = 0; k < headless_beats; k++)
      beat_queue.push_back(beat(1'b0, tag, padded[8 * (k % 128) +: 8]));
    if (requests == restart_request) begin
      for (int k = 0; k < restart_beats; k++)
        beat_queue.push_back(beat(k == 0, tag, 8'($urandom)));
    end
    for (int b = 0; b < 128; b++) begin
      logic [24:0] next;
      next = beat(b == 0, tag, padded[8 * b +: 8]);
      if (b == 127 && held >= 0)
        next[24:11] = {1'b1, 13'(held)};
      beat_queue.push_back(next);
      if (stale_beats > 0 && b % 37 == 5)
        beat_queue.push_back(beat(1'($urandom), old_tag, 8'($urandom)));
    end
  endtask

  // Sampled and driven on the falling edge: a beat shown now is taken at the next rising edge if rs_ready is high
  always @(negedge clk) begin
    if (rst_n !== 1'b1 || !monitor_on) begin
      beat_queue.delete();
      request_q = 1'b0;
      next_tag = 2'd0;
      started = 1'b0;
      real_left = 0;
      expect_drop = 1'b0;
      rs_valid = 1'b0;
    end else begin
      // Port rules
      if (rs_ready !== rs_req)
        fault("rs_ready differs from rs_req");
      if (expect_drop && rs_req !== 1'b0)
        fault("rs_req not dropped in the cycle after the last beat");
      expect_drop = 1'b0;
      if (request_q && rs_req === 1'b1 && {rs_req_id, rs_req_band, rs_req_tag} !== request_key)
        fault("request changed while rs_req was high");
      if (request_q && rs_req !== 1'b1 && real_left > 0)
        fault("rs_req dropped before the code was taken");

      // New request
      if (rs_req === 1'b1 && !request_q) begin
        requests++;
        if (requests_of.exists({rs_req_band, rs_req_id}))
          requests_of[{rs_req_band, rs_req_id}]++;
        else
          requests_of[{rs_req_band, rs_req_id}] = 1;
        $display("[%0t] rs request %0d: satellite %0d band %0d tag %0d", $time, requests, rs_req_id, rs_req_band,
                 rs_req_tag);
        if (rs_req_tag !== next_tag)
          fault($sformatf("request tag %0d, expected %0d", rs_req_tag, next_tag));
        next_tag = rs_req_tag + 2'd1;
        request_key = {rs_req_id, rs_req_band, rs_req_tag};
        beat_queue.delete();
        queue_answer(rs_req_id, rs_req_band, rs_req_tag);
        last_tag = rs_req_tag;
        have_last_tag = 1'b1;
        real_left = 128;
        started = 1'b0;
      end
      request_q = (rs_req === 1'b1);

      if (beat_queue.size() > 0 && rs_req === 1'b1 && beat_queue[0][24]
          && (release_cycle[int'(beat_queue[0][23:11])] < 0 || cycle < release_cycle[int'(beat_queue[0][23:11])]))
        hold_waited[int'(beat_queue[0][23:11])] = cycle;

      // Next beat, or a gap; a first marker with the current tag starts the code again from chip 0
      if (beat_queue.size() > 0 && rs_req === 1'b1 && !(gap_percent > 0 && ($urandom % 100) < gap_percent)
          && !(beat_queue[0][24] && (release_cycle[int'(beat_queue[0][23:11])] < 0
                                     || cycle < release_cycle[int'(beat_queue[0][23:11])]))) begin
        logic [10:0] shown;
        shown = beat_queue[0][10:0];
        rs_valid = 1'b1;
        {rs_first, rs_tag, rs_chip} = shown;
        if (rs_ready === 1'b1 && beat_queue[0][24])
          hold_taken[int'(beat_queue[0][23:11])] = cycle;
        if (rs_ready === 1'b1)
          void'(beat_queue.pop_front());
        if (rs_ready === 1'b1 && shown[9:8] == request_key[1:0]) begin
          if (shown[10]) begin
            started = 1'b1;
            real_left = 127;
          end else if (started && real_left > 0)
            real_left--;
          if (started && real_left == 0) begin
            expect_drop = 1'b1;
            started = 1'b0;
            answers++;
          end
        end
      end else begin
        rs_valid = 1'b0;
        rs_first = 1'($urandom);
        rs_tag = 2'($urandom);
        rs_chip = 8'($urandom);
      end
    end
  end

endmodule
