// Search scheduler.
// A sweep takes a slot and a table entry, then hands its bins one at a time
// to idle partitions, first making the sweep's code spectrum where a partition
// lacks it. Cross-band check jobs go ahead of bins, and bins aborted by a band
// stop wait in a retry queue until their band runs again. Records from the peak
// chain end each job, and their peaks go on to the table or the cross-band check.
module acq_scheduler #(
  parameter int CAND_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // configuration
  input  logic [4:0]              ctrl,
  input  logic [3:0]              noncoh,
  input  logic [10:0]             fwd_shift,
  input  logic [10:0]             inv_shift,
  input  logic [10:0]             code_shift,
  input  logic [3:0]              prod_shift,
  input  logic [31:0]             dop_first,
  input  logic [31:0]             dop_step,
  input  logic [5:0]              sweep_bins,
  input  logic [15:0]             sat_enable,
  input  logic [15:0]             sat_home,
  input  logic [15:0]             sat_mode,
  input  logic [15:0][5:0]        sat_number,
  input  logic [15:0][9:0]        sat_g2_l5,
  input  logic [15:0][9:0]        sat_g2_s,

  // bands
  input  logic [1:0]              band_stopped,
  output logic [3:0]              band_epoch,

  // window lanes
  input  logic [1:0]              window_taken,
  input  logic [1:0]              window_first,
  input  logic [1:0][31:0]        window_stamp,
  output logic [1:0]              window_want,
  output logic [1:0]              window_mode,

  // configuration chain
  output logic                    cfg_valid,
  output logic [1:0]              cfg_part,
  output logic [2:0]              cfg_addr,
  output logic [31:0]             cfg_data,

  // code generator
  output logic                    code_valid,
  input  logic                    code_ready,
  output logic [5:0]              code_sat,
  output logic                    code_band,
  output logic                    code_mode,
  output logic                    code_keep,
  output logic [9:0]              code_g2,
  output logic [1:0]              code_part,

  // peak chain from the first partition
  input  logic                    pk_valid,
  input  logic [63:0]             pk_data,

  // table
  input  logic                    free_valid,
  input  logic [4:0]              free_entry,
  input  logic [15:0]             sat_busy,
  output logic                    reserve,
  output logic [4:0]              reserve_entry,
  output logic [1:0]              reserve_slot,
  output logic [3:0]              reserve_k,
  output logic [5:0]              reserve_sat,
  output logic                    reserve_band,
  output logic                    reserve_mode,
  output logic                    reserve_single,
  output logic [3:0][31:0]        slot_first,
  output logic [3:0][31:0]        slot_step,
  input  logic                    slot_release,
  input  logic [1:0]              slot_release_index,

  // peaks, registered, with the entry decoded
  output logic                    peak_valid,
  output logic [CAND_ENTRIES-1:0] peak_select,
  output logic [1:0]              peak_slot,
  output logic [5:0]              peak_bin,
  output logic [23:0]             peak_mag,
  output logic [10:0]             peak_lag,
  output logic [18:0]             peak_mean,
  output logic [31:0]             peak_stamp,
  output logic [1:0]              peak_epoch,
  output logic                    peak_last,

  // cross-band check jobs and their peaks
  input  logic                    job_request,
  input  logic [4:0]              job_entry,
  input  logic [1:0]              job_gen,
  input  logic [1:0]              job_index,
  input  logic                    job_band,
  input  logic                    job_mode,
  input  logic [5:0]              job_sat,
  input  logic [3:0]              job_k,
  input  logic [31:0]             job_base,
  input  logic                    check_active,
  input  logic [4:0]              check_entry,
  input  logic [1:0]              check_gen,
  output logic                    job_accept,
  output logic                    result_valid,
  output logic [4:0]              result_entry,
  output logic [1:0]              result_gen,
  output logic [1:0]              result_index,

  // code stream for the bump-jump test
  input  logic                    bump_request,
  input  logic [5:0]              bump_sat,
  input  logic                    bump_band,
  output logic                    bump_grant
);

  localparam logic [2:0] AddrDoppler = 3'd0;
  localparam logic [2:0] AddrShifts = 3'd1;
  localparam logic [2:0] AddrCodeShift = 3'd2;
  localparam logic [2:0] AddrJob = 3'd3;

  localparam logic [1:0] JobCode = 2'd0;
  localparam logic [1:0] JobWindow = 2'd1;
  localparam logic [1:0] JobAbort = 2'd2;

  localparam logic [1:0] RecordCode = 2'd0;
  localparam logic [1:0] RecordWindow = 2'd1;
  localparam logic [1:0] RecordPeak = 2'd2;
  localparam logic [1:0] RecordAborted = 2'd3;

  typedef enum logic [2:0] {
    PartIdle,
    PartCode,
    PartReady,
    PartWait,
    PartRun,
    PartAbort,
    PartNext
  } part_state_t;

  typedef enum logic [3:0] {
    DispIdle,
    DispAssign,
    DispDoppler,
    DispWriteDoppler,
    DispWriteShifts,
    DispWriteJob,
    DispCodeJob,
    DispCodeStart
  } dispatch_state_t;

  // partition contexts
  part_state_t part_state [4];
  logic [3:0]  part_check;
  logic [1:0]  part_slot [4];
  logic [5:0]  part_bin [4];
  logic [3:0]  part_windows [4];
  logic [3:0]  part_first;
  logic [4:0]  part_entry [4];
  logic [1:0]  part_gen [4];
  logic [1:0]  part_index [4];
  logic [3:0]  part_band;
  logic [3:0]  part_mode;
  logic [31:0] part_stamp [4];
  logic [1:0]  part_epoch [4];

  // code spectrum held by each partition
  logic [3:0]  held_valid;
  logic [5:0]  held_sat [4];
  logic [3:0]  held_band;
  logic [3:0]  held_mode;
  logic [9:0]  held_g2 [4];
  logic [10:0] held_shift [4];

  // sweep slots
  logic [3:0]  slot_active;
  logic [3:0]  slot_issuing;
  logic [4:0]  slot_entry [4];
  logic [3:0]  slot_outstanding [4];
  logic [5:0]  slot_sat [4];
  logic [3:0]  slot_band;
  logic [3:0]  slot_mode;
  logic [9:0]  slot_g2 [4];
  logic [10:0] slot_code_shift [4];
  logic [10:0] slot_fwd [4];
  logic [10:0] slot_inv [4];
  logic [3:0]  slot_prod [4];
  logic [3:0]  slot_noncoh [4];
  logic [31:0] slot_first_q [4];
  logic [31:0] slot_step_q [4];

  // sweep issuing bins, one per band at most
  logic [1:0]  current_valid;
  logic [1:0]  current_slot [2];
  logic [6:0]  current_bin [2];
  logic [6:0]  current_total [2];

  // bins to run again after a band stop
  logic [7:0]  retry_valid;
  logic [1:0]  retry_slot [8];
  logic [5:0]  retry_bin [8];

  // lanes
  logic [1:0]  lane_mode;
  logic [4:0]  lane_settle [2];
  logic [1:0]  lane_served;
  logic [1:0]  stopped_seen;
  logic [1:0]  epoch [2];
  logic [1:0]  taken_epoch [2];

  // dispatcher
  dispatch_state_t dispatch_state;
  logic [1:0]  act_part;
  logic [2:0]  act_count;
  logic [5:0]  act_bits;
  logic [31:0] act_product;
  logic [1:0]  request_hold;
  logic [3:0]  next_k;
  logic [1:0]  reserve_hold;

  // assignment being made
  logic        asg_check;
  logic        asg_retry;
  logic [2:0]  asg_retry_index;
  logic [1:0]  asg_slot;
  logic [5:0]  asg_bin;
  logic [3:0]  asg_windows;
  logic [4:0]  asg_entry;
  logic [1:0]  asg_gen;
  logic [1:0]  asg_index;
  logic        asg_band;
  logic        asg_mode;
  logic [5:0]  asg_sat;
  logic [9:0]  asg_g2;
  logic [10:0] asg_shift;

  // sweep candidate, one cycle late
  logic        candidate_valid;
  logic [3:0]  candidate_k;
  logic [4:0]  candidate_entry;

  genvar gs;
  generate
    for (gs = 0; gs < 4; gs++) begin : g_slot_out
      assign slot_first[gs] = slot_first_q[gs];
      assign slot_step[gs] = slot_step_q[gs];
    end
  endgenerate

  assign band_epoch = {epoch[1], epoch[0]};
  assign window_mode = lane_mode;

  // band availability
  logic [1:0] band_available;
  logic [1:0] stop_event;

  assign band_available = {ctrl[2] & ~band_stopped[1], ctrl[1] & ~band_stopped[0]};
  assign stop_event = band_stopped & ~stopped_seen;

  // peak chain input register
  logic        record_valid;
  logic [63:0] record;
  logic [1:0]  record_kind;
  logic [1:0]  record_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record <= '0;
    end else begin
      record_valid <= pk_valid;
      record <= pk_data;
    end
  end

  assign record_kind = record[63:62];
  assign record_part = record[61:60];

  // job word
  function automatic logic [31:0] job_word(input logic [1:0] kind, input logic lane, input logic first,
                                           input logic last, input logic check, input logic [4:0] entry);
    job_word = {18'd0, check, entry, 3'd0, last, first, lane, kind};
  endfunction

  // partition classes
  logic [3:0] part_idle;
  logic [3:0] lane_user [2];
  logic [1:0] lane_busy;
  logic [3:0] check_alive;
  logic [3:0] stale;
  logic [3:0] need_abort;
  logic [3:0] need_window;
  logic [3:0] need_drop;
  logic [3:0] need_switch;
  logic [3:0] can_write;
  logic [1:0] lane_current;
  logic [1:0] lane_other;
  logic [1:0] lane_blocked;
  logic [3:0] just_written;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_idle[p] = part_state[p] == PartIdle;
      check_alive[p] = check_active && check_entry == part_entry[p] && check_gen == part_gen[p];
      just_written[p] = cfg_valid && cfg_addr == AddrJob && cfg_part == 2'(p) && cfg_data[1:0] == JobWindow;
      lane_user[0][p] = (part_state[p] == PartWait || part_state[p] == PartAbort) && !part_band[p];
      lane_user[1][p] = (part_state[p] == PartWait || part_state[p] == PartAbort) && part_band[p];
      // A partial sum whose last window was taken before a band stop would join windows
      // from either side of the gap, so the bin is run again from its first window.
      stale[p] = !part_first[p] && part_epoch[p] != epoch[part_band[p]];
      need_abort[p] = part_state[p] == PartWait && !just_written[p] && (band_stopped[part_band[p]] || stale[p] || (part_check[p] && !check_alive[p]));
      need_window[p] = part_state[p] == PartReady || part_state[p] == PartNext;
      need_drop[p] = need_window[p] && (band_stopped[part_band[p]] || stale[p] || (part_check[p] && !check_alive[p]));
    end
    for (int b = 0; b < 2; b++) begin
      lane_busy[b] = |lane_user[b];
      lane_current[b] = 1'b0;
      lane_other[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (need_window[p] && !need_drop[p] && part_band[p] == 1'(b)) begin
          if (part_mode[p] == lane_mode[b]) begin
            lane_current[b] = 1'b1;
          end else begin
            lane_other[b] = 1'b1;
          end
        end
      end

      // Modes take turns on a shared lane: each switch lets the new mode's jobs
      // onto the lane until it has taken a window, so neither mode is shut out.
      lane_blocked[b] = lane_other[b] && lane_served[b];
    end
    for (int p = 0; p < 4; p++) begin
      need_switch[p] = need_window[p] && !need_drop[p] && part_mode[p] != lane_mode[part_band[p]] && !lane_busy[part_band[p]] && lane_settle[part_band[p]] == 5'd0
                       && (lane_served[part_band[p]] || !lane_current[part_band[p]]);
      can_write[p] = need_window[p] && !need_drop[p] && part_mode[p] == lane_mode[part_band[p]] && !lane_blocked[part_band[p]] && lane_settle[part_band[p]] == 5'd0;
    end
  end

  // Windows are asked for while a partition waits on the lane, except between
  // a taken window and its first beat. BOC always uses the upper sideband.
  assign window_want = lane_busy & ~request_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_hold <= '0;
    end else begin
      request_hold <= (request_hold | window_taken) & ~window_first;
    end
  end

  function automatic logic [1:0] first_of_four(input logic [3:0] vector);
    first_of_four = vector[0] ? 2'd0 : vector[1] ? 2'd1 : vector[2] ? 2'd2 : 2'd3;
  endfunction

  function automatic logic [2:0] first_of_eight(input logic [7:0] vector);
    first_of_eight = '0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        first_of_eight = 3'(i);
      end
    end
  endfunction

  // work sources
  logic [7:0] retry_ready;
  logic       work_retry;
  logic [2:0] work_retry_index;
  logic       work_check;
  logic [1:0] current_ready;
  logic       work_bin;
  logic       work_bin_band;
  logic       work_sweep;
  logic       code_free;
  logic       record_retry;
  logic [15:0] sweepable;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      retry_ready[i] = retry_valid[i] && band_available[slot_band[retry_slot[i]]];
    end
    for (int b = 0; b < 2; b++) begin
      current_ready[b] = current_valid[b] && band_available[b];
    end
  end

  assign work_retry = |retry_ready;
  assign work_retry_index = first_of_eight(retry_ready);
  assign work_check = job_request && band_available[job_band];
  assign work_bin = |current_ready;
  assign work_bin_band = ~current_ready[0];
  assign work_sweep = ctrl[0] && candidate_valid && sweepable[candidate_k] && !(&slot_active) && reserve_hold == 2'd0;
  assign code_free = code_ready && !code_valid;
  assign record_retry = record_valid && record_kind == RecordAborted && !part_check[record_part];

  // sweep candidate: the next enabled satellite in turn that has no entry
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      sweepable[k] = sat_enable[k] && !sat_busy[k] && band_available[sat_home[k]] && !current_valid[sat_home[k]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_k <= '0;
      candidate_entry <= '0;
    end else begin
      candidate_valid <= 1'b0;
      candidate_entry <= free_entry;
      for (int i = 15; i >= 0; i--) begin
        if (sweepable[4'(next_k + 4'(i))] && free_valid) begin
          candidate_valid <= 1'b1;
          candidate_k <= 4'(next_k + 4'(i));
        end
      end
    end
  end

  // assignment: an idle partition that holds the code, else one that makes it
  logic [3:0] holds_code;
  logic       asg_match;
  logic [1:0] asg_part;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      holds_code[p] = part_idle[p] && held_valid[p] && held_sat[p] == asg_sat && held_band[p] == asg_band
                      && held_mode[p] == asg_mode && held_g2[p] == asg_g2 && held_shift[p] == asg_shift;
    end
    asg_match = |holds_code;
    asg_part = asg_match ? first_of_four(holds_code) : first_of_four(part_idle);
  end

  logic       assign_fire;
  logic [3:0] outstanding_add;
  logic [3:0] outstanding_sub;

  assign assign_fire = dispatch_state == DispAssign && |part_idle && (asg_match || code_free);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      outstanding_add[s] = assign_fire && !asg_check && !asg_retry && asg_slot == 2'(s);
      outstanding_sub[s] = record_valid && record_kind == RecordPeak && !part_check[record_part] && part_slot[record_part] == 2'(s);
    end
  end

  // Doppler of the window job being written
  logic [31:0] act_base;
  logic [31:0] act_step;

  assign act_base = part_check[act_part] ? job_base : slot_first_q[part_slot[act_part]];
  assign act_step = part_check[act_part] ? dop_step : slot_step_q[part_slot[act_part]];

  // BOC samples come at twice the rate, so their NCO word is halved.
  logic [31:0] act_word;

  assign act_word = act_base + act_product;

  // A BOC window's word is halved with its sign: on its own line, so that the
  // unsigned word of the other arm cannot make the shift a logical one
  logic [31:0] act_word_half;
  assign act_word_half = $signed(act_word) >>> 1;

  // main sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_state <= DispIdle;
      act_part <= '0;
      act_count <= '0;
      act_bits <= '0;
      act_product <= '0;
      next_k <= '0;
      reserve_hold <= '0;
      cfg_valid <= 1'b0;
      cfg_part <= '0;
      cfg_addr <= '0;
      cfg_data <= '0;
      code_valid <= 1'b0;
      code_sat <= '0;
      code_band <= 1'b0;
      code_mode <= 1'b0;
      code_keep <= 1'b0;
      code_g2 <= '0;
      code_part <= '0;
      bump_grant <= 1'b0;
      job_accept <= 1'b0;
      reserve <= 1'b0;
      reserve_entry <= '0;
      reserve_slot <= '0;
      reserve_k <= '0;
      reserve_sat <= '0;
      reserve_band <= 1'b0;
      reserve_mode <= 1'b0;
      reserve_single <= 1'b0;
      asg_check <= 1'b0;
      asg_retry <= 1'b0;
      asg_retry_index <= '0;
      asg_slot <= '0;
      asg_bin <= '0;
      asg_windows <= '0;
      asg_entry <= '0;
      asg_gen <= '0;
      asg_index <= '0;
      asg_band <= 1'b0;
      asg_mode <= 1'b0;
      asg_sat <= '0;
      asg_g2 <= '0;
      asg_shift <= '0;
      lane_mode <= '0;
      lane_settle[0] <= '0;
      lane_settle[1] <= '0;
      lane_served <= '0;
      stopped_seen <= '0;
      epoch[0] <= '0;
      epoch[1] <= '0;
      taken_epoch[0] <= '0;
      taken_epoch[1] <= '0;
      current_valid <= '0;
      for (int b = 0; b < 2; b++) begin
        current_slot[b] <= '0;
        current_bin[b] <= '0;
        current_total[b] <= '0;
      end
      retry_valid <= '0;
      for (int i = 0; i < 8; i++) begin
        retry_slot[i] <= '0;
        retry_bin[i] <= '0;
      end
      slot_active <= '0;
      slot_issuing <= '0;
      slot_band <= '0;
      slot_mode <= '0;
      for (int s = 0; s < 4; s++) begin
        slot_entry[s] <= '0;
        slot_outstanding[s] <= '0;
        slot_sat[s] <= '0;
        slot_g2[s] <= '0;
        slot_code_shift[s] <= '0;
        slot_fwd[s] <= '0;
        slot_inv[s] <= '0;
        slot_prod[s] <= '0;
        slot_noncoh[s] <= '0;
        slot_first_q[s] <= '0;
        slot_step_q[s] <= '0;
      end
      part_check <= '0;
      part_first <= '0;
      part_band <= '0;
      part_mode <= '0;
      held_valid <= '0;
      held_band <= '0;
      held_mode <= '0;
      for (int p = 0; p < 4; p++) begin
        part_state[p] <= PartIdle;
        part_slot[p] <= '0;
        part_bin[p] <= '0;
        part_windows[p] <= '0;
        part_entry[p] <= '0;
        part_gen[p] <= '0;
        part_index[p] <= '0;
        part_stamp[p] <= '0;
        part_epoch[p] <= '0;
        held_sat[p] <= '0;
        held_g2[p] <= '0;
        held_shift[p] <= '0;
      end
    end else begin
      cfg_valid <= 1'b0;
      bump_grant <= 1'b0;
      job_accept <= 1'b0;
      reserve <= 1'b0;

      // band stops
      stopped_seen <= band_stopped;
      for (int b = 0; b < 2; b++) begin
        if (stop_event[b]) begin
          epoch[b] <= epoch[b] + 2'd1;
        end
        if (lane_settle[b] != 5'd0) begin
          lane_settle[b] <= lane_settle[b] - 5'd1;
        end
        if (window_taken[b]) begin
          lane_served[b] <= 1'b1;
          taken_epoch[b] <= epoch[b];
        end
      end

      if (reserve_hold != 2'd0) begin
        reserve_hold <= reserve_hold - 2'd1;
      end

      if (code_ready) begin
        code_valid <= 1'b0;
      end

      // A window's count that differs from its band's is held one step behind it, so
      // that no number of stops before its peak is recorded brings it level again.
      for (int p = 0; p < 4; p++) begin
        if (part_epoch[p] != epoch[part_band[p]]) begin
          part_epoch[p] <= epoch[part_band[p]] - 2'd1;
        end
      end

      // window starts
      // A job on the chain in the same cycle as a first beat takes the next window.
      for (int p = 0; p < 4; p++) begin
        if ((part_state[p] == PartWait || part_state[p] == PartAbort) && window_first[part_band[p]] && !just_written[p]) begin
          part_stamp[p] <= window_stamp[part_band[p]];
          part_epoch[p] <= taken_epoch[part_band[p]];
          if (part_state[p] == PartWait) begin
            part_state[p] <= PartRun;
          end
        end
      end

      // records
      if (record_valid) begin
        case (record_kind)
          RecordCode: begin
            part_state[record_part] <= PartReady;
            held_valid[record_part] <= 1'b1;
          end
          RecordWindow: begin
            part_state[record_part] <= PartNext;
            part_first[record_part] <= 1'b0;
            part_windows[record_part] <= part_windows[record_part] - 4'd1;
          end
          RecordPeak: begin
            part_state[record_part] <= PartIdle;
          end
          default: begin
            part_state[record_part] <= PartIdle;
          end
        endcase
      end

      if (record_retry) begin
        retry_valid[first_of_eight(~retry_valid)] <= 1'b1;
        retry_slot[first_of_eight(~retry_valid)] <= part_slot[record_part];
        retry_bin[first_of_eight(~retry_valid)] <= part_bin[record_part];
      end

      // slot accounting
      for (int s = 0; s < 4; s++) begin
        if (slot_release && slot_release_index == 2'(s)) begin
          slot_active[s] <= 1'b0;
        end
      end

      // dispatcher
      case (dispatch_state)
        DispIdle: begin
          if (|need_abort) begin
            cfg_valid <= 1'b1;
            cfg_part <= first_of_four(need_abort);
            cfg_addr <= AddrJob;
            cfg_data <= job_word(JobAbort, part_band[first_of_four(need_abort)], 1'b0, 1'b0,
                                 part_check[first_of_four(need_abort)], part_entry[first_of_four(need_abort)]);
            part_state[first_of_four(need_abort)] <= PartAbort;
          end else if (|need_drop && !record_retry) begin
            part_state[first_of_four(need_drop)] <= PartIdle;
            if (!part_check[first_of_four(need_drop)]) begin
              retry_valid[first_of_eight(~retry_valid)] <= 1'b1;
              retry_slot[first_of_eight(~retry_valid)] <= part_slot[first_of_four(need_drop)];
              retry_bin[first_of_eight(~retry_valid)] <= part_bin[first_of_four(need_drop)];
            end
          end else if (|need_switch) begin
            lane_mode[part_band[first_of_four(need_switch)]] <= part_mode[first_of_four(need_switch)];
            lane_settle[part_band[first_of_four(need_switch)]] <= 5'd31;
            lane_served[part_band[first_of_four(need_switch)]] <= 1'b0;
          end else if (|can_write) begin
            act_part <= first_of_four(can_write);
            if (part_state[first_of_four(can_write)] == PartNext) begin
              dispatch_state <= DispWriteJob;
            end else begin
              act_count <= 3'd6;
              act_bits <= part_bin[first_of_four(can_write)];
              act_product <= '0;
              dispatch_state <= DispDoppler;
            end
          end else if (bump_request && code_free) begin
            code_valid <= 1'b1;
            code_sat <= bump_sat;
            code_band <= bump_band;
            code_mode <= 1'b1;
            code_keep <= 1'b1;
            code_g2 <= '0;
            code_part <= '0;
            bump_grant <= 1'b1;
          end else if (|part_idle && (work_check || work_retry || work_bin)) begin
            asg_check <= work_check;
            asg_retry <= !work_check && work_retry;
            asg_retry_index <= work_retry_index;
            asg_entry <= job_entry;
            asg_gen <= job_gen;
            asg_index <= job_index;
            if (work_check) begin
              asg_band <= job_band;
              asg_mode <= job_mode;
              asg_sat <= job_sat;
              asg_g2 <= job_band ? sat_g2_s[job_k] : sat_g2_l5[job_k];
              asg_shift <= code_shift;
              asg_windows <= '0;
            end else if (work_retry) begin
              asg_slot <= retry_slot[work_retry_index];
              asg_bin <= retry_bin[work_retry_index];
              asg_band <= slot_band[retry_slot[work_retry_index]];
              asg_mode <= slot_mode[retry_slot[work_retry_index]];
              asg_sat <= slot_sat[retry_slot[work_retry_index]];
              asg_g2 <= slot_g2[retry_slot[work_retry_index]];
              asg_shift <= slot_code_shift[retry_slot[work_retry_index]];
              asg_windows <= slot_noncoh[retry_slot[work_retry_index]];
            end else begin
              asg_slot <= current_slot[work_bin_band];
              asg_bin <= current_bin[work_bin_band][5:0];
              asg_band <= slot_band[current_slot[work_bin_band]];
              asg_mode <= slot_mode[current_slot[work_bin_band]];
              asg_sat <= slot_sat[current_slot[work_bin_band]];
              asg_g2 <= slot_g2[current_slot[work_bin_band]];
              asg_shift <= slot_code_shift[current_slot[work_bin_band]];
              asg_windows <= slot_noncoh[current_slot[work_bin_band]];
            end
            dispatch_state <= DispAssign;
          end else if (|part_idle && work_sweep) begin
            reserve <= 1'b1;
            reserve_slot <= first_of_four(~slot_active);
            reserve_entry <= candidate_entry;
            reserve_k <= candidate_k;
            reserve_sat <= sat_number[candidate_k];
            reserve_band <= sat_home[candidate_k];
            reserve_mode <= sat_mode[candidate_k];
            reserve_single <= sweep_bins == 6'd0;
            reserve_hold <= 2'd3;
            next_k <= candidate_k + 4'd1;
            slot_active[first_of_four(~slot_active)] <= 1'b1;
            slot_issuing[first_of_four(~slot_active)] <= 1'b1;
            slot_entry[first_of_four(~slot_active)] <= candidate_entry;
            slot_sat[first_of_four(~slot_active)] <= sat_number[candidate_k];
            slot_band[first_of_four(~slot_active)] <= sat_home[candidate_k];
            slot_mode[first_of_four(~slot_active)] <= sat_mode[candidate_k];
            slot_g2[first_of_four(~slot_active)] <= sat_home[candidate_k] ? sat_g2_s[candidate_k] : sat_g2_l5[candidate_k];
            slot_code_shift[first_of_four(~slot_active)] <= code_shift;
            slot_fwd[first_of_four(~slot_active)] <= fwd_shift;
            slot_inv[first_of_four(~slot_active)] <= inv_shift;
            slot_prod[first_of_four(~slot_active)] <= prod_shift;
            slot_noncoh[first_of_four(~slot_active)] <= noncoh;
            slot_first_q[first_of_four(~slot_active)] <= dop_first;
            slot_step_q[first_of_four(~slot_active)] <= dop_step;
            current_valid[sat_home[candidate_k]] <= 1'b1;
            current_slot[sat_home[candidate_k]] <= first_of_four(~slot_active);
            current_bin[sat_home[candidate_k]] <= '0;
            current_total[sat_home[candidate_k]] <= {1'b0, sweep_bins} + 7'd1;
          end
        end

        DispAssign: begin
          dispatch_state <= DispIdle;
          if (assign_fire) begin
            act_part <= asg_part;
            part_check[asg_part] <= asg_check;
            part_slot[asg_part] <= asg_slot;
            part_bin[asg_part] <= asg_bin;
            part_windows[asg_part] <= asg_windows;
            part_first[asg_part] <= 1'b1;
            part_entry[asg_part] <= asg_check ? asg_entry : slot_entry[asg_slot];
            part_gen[asg_part] <= asg_gen;
            part_index[asg_part] <= asg_index;
            part_band[asg_part] <= asg_band;
            part_mode[asg_part] <= asg_mode;
            if (asg_check) begin
              job_accept <= job_request && job_entry == asg_entry && job_gen == asg_gen && job_index == asg_index;
            end else if (asg_retry) begin
              retry_valid[asg_retry_index] <= 1'b0;
            end else begin
              current_bin[asg_band] <= current_bin[asg_band] + 7'd1;
              if (current_bin[asg_band] + 7'd1 == current_total[asg_band]) begin
                current_valid[asg_band] <= 1'b0;
                slot_issuing[asg_slot] <= 1'b0;
              end
            end
            if (asg_match) begin
              part_state[asg_part] <= PartReady;
            end else begin
              part_state[asg_part] <= PartCode;
              held_valid[asg_part] <= 1'b0;
              held_sat[asg_part] <= asg_sat;
              held_band[asg_part] <= asg_band;
              held_mode[asg_part] <= asg_mode;
              held_g2[asg_part] <= asg_g2;
              held_shift[asg_part] <= asg_shift;
              cfg_valid <= 1'b1;
              cfg_part <= asg_part;
              cfg_addr <= AddrCodeShift;
              cfg_data <= {21'd0, asg_shift};
              dispatch_state <= DispCodeJob;
            end
          end
        end

        DispCodeJob: begin
          cfg_valid <= 1'b1;
          cfg_part <= act_part;
          cfg_addr <= AddrJob;
          cfg_data <= job_word(JobCode, part_band[act_part], 1'b0, 1'b0, part_check[act_part], part_entry[act_part]);
          dispatch_state <= DispCodeStart;
        end

        DispCodeStart: begin
          code_valid <= 1'b1;
          code_sat <= held_sat[act_part];
          code_band <= held_band[act_part];
          code_mode <= held_mode[act_part];
          code_keep <= 1'b0;
          code_g2 <= held_g2[act_part];
          code_part <= act_part;
          dispatch_state <= DispIdle;
        end

        DispDoppler: begin
          // bin times step, most significant bit first
          if (part_check[act_part]) begin
            act_product <= part_index[act_part] == 2'd0 ? -act_step : part_index[act_part] == 2'd2 ? act_step : 32'd0;
            dispatch_state <= DispWriteDoppler;
          end else begin
            act_product <= {act_product[30:0], 1'b0} + (act_bits[5] ? act_step : 32'd0);
            act_bits <= {act_bits[4:0], 1'b0};
            act_count <= act_count - 3'd1;
            if (act_count == 3'd1) begin
              dispatch_state <= DispWriteDoppler;
            end
          end
        end

        DispWriteDoppler: begin
          cfg_valid <= 1'b1;
          cfg_part <= act_part;
          cfg_addr <= AddrDoppler;
          cfg_data <= part_mode[act_part] ? act_word_half : act_word;
          dispatch_state <= DispWriteShifts;
        end

        DispWriteShifts: begin
          cfg_valid <= 1'b1;
          cfg_part <= act_part;
          cfg_addr <= AddrShifts;
          if (part_check[act_part]) begin
            cfg_data <= {6'd0, prod_shift, inv_shift, fwd_shift};
          end else begin
            cfg_data <= {6'd0, slot_prod[part_slot[act_part]], slot_inv[part_slot[act_part]], slot_fwd[part_slot[act_part]]};
          end
          dispatch_state <= DispWriteJob;
        end

        DispWriteJob: begin
          cfg_valid <= 1'b1;
          cfg_part <= act_part;
          cfg_addr <= AddrJob;
          cfg_data <= job_word(JobWindow, part_band[act_part], part_first[act_part], part_windows[act_part] == 4'd0,
                               part_check[act_part], part_entry[act_part]);
          part_state[act_part] <= PartWait;
          dispatch_state <= DispIdle;
        end

        default: begin
          dispatch_state <= DispIdle;
        end
      endcase

      // outstanding bins
      for (int s = 0; s < 4; s++) begin
        slot_outstanding[s] <= slot_outstanding[s] + 4'(outstanding_add[s]) - 4'(outstanding_sub[s]);
      end
    end
  end

  // peaks towards the table and the cross-band check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_select <= '0;
      peak_slot <= '0;
      peak_bin <= '0;
      peak_mag <= '0;
      peak_lag <= '0;
      peak_mean <= '0;
      peak_stamp <= '0;
      peak_epoch <= '0;
      peak_last <= 1'b0;
      result_valid <= 1'b0;
      result_entry <= '0;
      result_gen <= '0;
      result_index <= '0;
    end else begin
      peak_valid <= record_valid && record_kind == RecordPeak && !part_check[record_part];
      result_valid <= record_valid && record_kind == RecordPeak && part_check[record_part];
      for (int i = 0; i < CAND_ENTRIES; i++) begin
        peak_select[i] <= part_entry[record_part] == 5'(i);
      end
      peak_slot <= part_slot[record_part];
      peak_bin <= part_bin[record_part];
      peak_mag <= record[53:30];
      peak_lag <= record[29:19];
      peak_mean <= record[18:0];
      peak_stamp <= part_stamp[record_part];
      peak_epoch <= part_epoch[record_part];
      peak_last <= slot_outstanding[part_slot[record_part]] == 4'd1 && !slot_issuing[part_slot[record_part]];
      result_entry <= part_entry[record_part];
      result_gen <= part_gen[record_part];
      result_index <= part_index[record_part];
    end
  end

endmodule
