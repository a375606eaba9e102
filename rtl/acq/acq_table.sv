// Candidate table.
// Each entry follows one satellite from its sweep through validation: a sweep
// reserves it, every peak of the sweep is merged into it in one cycle, and at
// the sweep's end the threshold test and Doppler refinement pick its next state.
// Validation units take entries over one dispatch bus and report with the
// entry's generation, so that a result for an entry moved meanwhile is dropped.
module acq_table #(
  parameter int CAND_ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // configuration and band state
  input  logic [4:0]                    ctrl,
  input  logic [7:0]                    thresh,
  input  logic [15:0]                   sat_enable,
  input  logic [1:0]                    band_stopped,
  input  logic [3:0]                    band_epoch,

  // sweep reservation from the scheduler
  input  logic                          reserve,
  input  logic [4:0]                    reserve_entry,
  input  logic [1:0]                    reserve_slot,
  input  logic [3:0]                    reserve_k,
  input  logic [5:0]                    reserve_sat,
  input  logic                          reserve_band,
  input  logic                          reserve_mode,
  output logic                          free_valid,
  output logic [4:0]                    free_entry,
  output logic                          research_valid,
  output logic [4:0]                    research_entry,
  output logic [3:0]                    research_k,
  output logic                          table_full,

  // sweep slots
  input  logic [3:0][31:0]              slot_first,
  input  logic [3:0][31:0]              slot_step,
  output logic                          slot_release,
  output logic [1:0]                    slot_release_index,

  // sweep peaks, registered with the entry decoded
  input  logic                          peak_valid,
  input  logic [CAND_ENTRIES-1:0]       peak_select,
  input  logic [1:0]                    peak_slot,
  input  logic [5:0]                    peak_bin,
  input  logic [23:0]                   peak_mag,
  input  logic [10:0]                   peak_lag,
  input  logic [18:0]                   peak_mean,
  input  logic [31:0]                   peak_stamp,
  input  logic [1:0]                    peak_epoch,
  input  logic                          peak_last,

  // dispatch bus to the validation units and the result port
  output logic                          test_start,
  output logic                          check_start,
  output logic                          send_start,
  output logic [4:0]                    read_entry,
  output logic [1:0]                    read_gen,
  output logic                          read_band,
  output logic                          read_mode,
  output logic [3:0]                    read_k,
  output logic [5:0]                    read_sat,
  output logic [1:0]                    read_check,
  output logic [23:0]                   read_mag,
  output logic [11:0]                   read_lag2,
  output logic [31:0]                   read_stamp,
  output logic [31:0]                   read_doppler,
  input  logic                          test_ready,
  input  logic                          check_ready,
  input  logic                          send_ready,

  // validation results
  input  logic                          test_done,
  input  logic [4:0]                    test_done_entry,
  input  logic [1:0]                    test_done_gen,
  input  logic                          test_pass,
  input  logic [11:0]                   test_lag2,
  input  logic                          check_done,
  input  logic [4:0]                    check_done_entry,
  input  logic [1:0]                    check_done_gen,
  input  logic                          check_pass,
  input  logic                          send_done,
  input  logic [4:0]                    send_done_entry,
  input  logic [1:0]                    send_done_gen
);

  localparam logic [2:0] Free = 3'd0;
  localparam logic [2:0] Sweep = 3'd1;
  localparam logic [2:0] Found = 3'd2;
  localparam logic [2:0] Test = 3'd3;
  localparam logic [2:0] Check = 3'd4;
  localparam logic [2:0] Send = 3'd5;

  localparam int IndexWidth = $clog2(CAND_ENTRIES);

  localparam logic [1:0] CheckNone = 2'd0;
  localparam logic [1:0] CheckConfirmed = 2'd1;
  localparam logic [1:0] CheckStopped = 2'd2;

  // entries
  logic [2:0]  state [CAND_ENTRIES];
  logic [1:0]  gen [CAND_ENTRIES];
  logic [3:0]  sat_k [CAND_ENTRIES];
  logic [5:0]  sat [CAND_ENTRIES];
  logic [23:0] mag [CAND_ENTRIES];
  logic [11:0] lag2 [CAND_ENTRIES];
  logic [31:0] stamp [CAND_ENTRIES];
  logic [31:0] doppler [CAND_ENTRIES];
  logic [1:0]  epoch [CAND_ENTRIES];
  logic [1:0]  check [CAND_ENTRIES];
  logic [CAND_ENTRIES-1:0] taken;
  logic [CAND_ENTRIES-1:0] empty;
  logic [CAND_ENTRIES-1:0] band;
  logic [CAND_ENTRIES-1:0] mode;

  // per slot neighbour tracking
  logic [4:0]  slot_entry [4];
  logic [5:0]  best_bin [4];
  logic [23:0] left_mag [4];
  logic [23:0] right_mag [4];
  logic [18:0] best_mean [4];
  logic [3:0]  left_valid;
  logic [3:0]  right_valid;
  logic [23:0] recent_mag [4][8];
  logic [2:0]  recent_tag [4][8];
  logic [7:0]  recent_valid [4];
  logic [3:0]  close_pending;

  function automatic logic [4:0] lowest(input logic [CAND_ENTRIES-1:0] vector);
    lowest = '0;
    for (int i = CAND_ENTRIES - 1; i >= 0; i--) begin
      if (vector[i]) begin
        lowest = 5'(i);
      end
    end
  endfunction

  // A band that stops or is disabled ends the tests that depend on it.
  logic [1:0] band_down;
  logic [1:0] down_seen;
  logic [1:0] stop_event;

  assign band_down = band_stopped | ~ctrl[2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_seen <= '0;
    end else begin
      down_seen <= band_down;
    end
  end

  assign stop_event = band_down & ~down_seen;

  // entry classes
  logic [CAND_ENTRIES-1:0] is_free;
  logic [CAND_ENTRIES-1:0] is_found;
  logic [CAND_ENTRIES-1:0] test_waiting;
  logic [CAND_ENTRIES-1:0] test_stale;
  logic [CAND_ENTRIES-1:0] check_waiting;
  logic [CAND_ENTRIES-1:0] send_waiting;

  always_comb begin
    for (int i = 0; i < CAND_ENTRIES; i++) begin
      is_free[i] = state[i] == Free;
      is_found[i] = state[i] == Found;
      test_stale[i] = state[i] == Test && !taken[i] && epoch[i] != band_epoch[2*band[i] +: 2];
      test_waiting[i] = state[i] == Test && !taken[i] && !test_stale[i];
      check_waiting[i] = state[i] == Check && !taken[i];
      send_waiting[i] = state[i] == Send && !taken[i];
    end
  end

  // free and research candidates, one cycle late
  logic [IndexWidth-1:0] research_index;

  assign research_index = IndexWidth'(lowest(is_found));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_entry <= '0;
      research_valid <= 1'b0;
      research_entry <= '0;
      research_k <= '0;
      table_full <= 1'b0;
    end else begin
      free_valid <= |is_free;
      free_entry <= lowest(is_free);
      table_full <= ~|is_free;
      research_valid <= |is_found;
      research_entry <= lowest(is_found);
      research_k <= sat_k[research_index];
    end
  end

  // A found entry whose satellite was disabled is freed, one at a time.
  logic release_found;

  assign release_found = research_valid && !sat_enable[research_k];

  // peak merge
  // The addressed entry is read, compared and written back within the cycle,
  // because the next peak for the same entry can follow directly.
  logic [23:0] merge_mag;
  logic        merge_empty;
  logic        better;
  logic [5:0]  lower_bin;
  logic [5:0]  upper_bin;
  logic        lower_hit;
  logic        upper_hit;

  always_comb begin
    merge_mag = '0;
    for (int i = 0; i < CAND_ENTRIES; i++) begin
      merge_mag = merge_mag | ({24{peak_select[i]}} & mag[i]);
    end
    merge_empty = |(peak_select & empty);
  end

  assign better = merge_empty || peak_mag > merge_mag || (peak_mag == merge_mag && peak_bin < best_bin[peak_slot]);

  assign lower_bin = peak_bin - 6'd1;
  assign upper_bin = peak_bin + 6'd1;
  assign lower_hit = peak_bin != 6'd0 && recent_valid[peak_slot][lower_bin[2:0]] && recent_tag[peak_slot][lower_bin[2:0]] == lower_bin[5:3];
  assign upper_hit = peak_bin != 6'd63 && recent_valid[peak_slot][upper_bin[2:0]] && recent_tag[peak_slot][upper_bin[2:0]] == upper_bin[5:3];

  // slot bookkeeping
  logic       close_write;
  logic [1:0] close_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_entry[s] <= '0;
        best_bin[s] <= '0;
        best_mean[s] <= '0;
        left_mag[s] <= '0;
        right_mag[s] <= '0;
        recent_valid[s] <= '0;
        for (int j = 0; j < 8; j++) begin
          recent_mag[s][j] <= '0;
          recent_tag[s][j] <= '0;
        end
      end
      left_valid <= '0;
      right_valid <= '0;
      close_pending <= '0;
    end else begin
      if (reserve) begin
        slot_entry[reserve_slot] <= reserve_entry;
        recent_valid[reserve_slot] <= '0;
        left_valid[reserve_slot] <= 1'b0;
        right_valid[reserve_slot] <= 1'b0;
      end

      if (peak_valid) begin
        recent_mag[peak_slot][peak_bin[2:0]] <= peak_mag;
        recent_tag[peak_slot][peak_bin[2:0]] <= peak_bin[5:3];
        recent_valid[peak_slot][peak_bin[2:0]] <= 1'b1;
        if (better) begin
          best_bin[peak_slot] <= peak_bin;
          best_mean[peak_slot] <= peak_mean;
          left_mag[peak_slot] <= recent_mag[peak_slot][lower_bin[2:0]];
          left_valid[peak_slot] <= lower_hit;
          right_mag[peak_slot] <= recent_mag[peak_slot][upper_bin[2:0]];
          right_valid[peak_slot] <= upper_hit;
        end else begin
          if (peak_bin == best_bin[peak_slot] - 6'd1 && best_bin[peak_slot] != 6'd0) begin
            left_mag[peak_slot] <= peak_mag;
            left_valid[peak_slot] <= 1'b1;
          end
          if (peak_bin == best_bin[peak_slot] + 6'd1 && best_bin[peak_slot] != 6'd63) begin
            right_mag[peak_slot] <= peak_mag;
            right_valid[peak_slot] <= 1'b1;
          end
        end
        if (peak_last) begin
          close_pending[peak_slot] <= 1'b1;
        end
      end

      if (close_write) begin
        close_pending[close_slot] <= 1'b0;
      end
    end
  end

  // sweep close
  typedef enum logic [2:0] {
    CloseIdle,
    CloseRead,
    CloseMultiply,
    CloseRefine,
    CloseDecide
  } close_state_t;

  close_state_t close_state;
  logic         close_read;
  logic [4:0]   close_entry;
  logic         close_pass;
  logic [31:0]  close_doppler;
  logic [2:0]   close_next;
  logic [1:0]   close_check;
  logic         close_band;
  logic         close_mode;
  logic [1:0]   close_epoch;
  logic [23:0]  close_mag;

  logic         threshold_done;
  logic signed [27:0] threshold_product;
  logic signed [39:0] bin_product;
  logic         multiply_start;

  // read port
  logic [4:0]  read_index;
  logic [1:0]  read_epoch;

  acq_serial_multiply #(
    .MULTIPLICAND_WIDTH (20),
    .MULTIPLIER_WIDTH   (8)
  ) u_threshold (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand ({1'b0, best_mean[close_slot]}),
    .multiplier   (thresh),
    .busy         (),
    .done         (threshold_done),
    .product      (threshold_product)
  );

  acq_serial_multiply #(
    .MULTIPLICAND_WIDTH (32),
    .MULTIPLIER_WIDTH   (8)
  ) u_bin (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (slot_step[close_slot]),
    .multiplier   ({2'b00, best_bin[close_slot]}),
    .busy         (),
    .done         (),
    .product      (bin_product)
  );

  assign multiply_start = close_state == CloseRead;

  // larger neighbour, the lower bin on a tie
  logic        neighbour_valid;
  logic        neighbour_upper;
  logic [23:0] neighbour_mag;
  logic        refine;
  logic [31:0] quarter_step;

  always_comb begin
    neighbour_upper = right_valid[close_slot] && (!left_valid[close_slot] || right_mag[close_slot] > left_mag[close_slot]);
    neighbour_valid = left_valid[close_slot] || right_valid[close_slot];
    neighbour_mag = neighbour_upper ? right_mag[close_slot] : left_mag[close_slot];
  end

  assign refine = neighbour_valid && {neighbour_mag, 1'b0} >= {1'b0, close_mag};
  assign quarter_step = $signed(slot_step[close_slot]) >>> 2;

  // validation route after a pass
  function automatic logic [4:0] route_check(input logic home_band, input logic [4:0] control, input logic [1:0] stopped);
    logic other;
    other = ~home_band;
    if (control[3] && control[1 + other]) begin
      route_check = stopped[other] ? {Send, CheckStopped} : {Check, CheckNone};
    end else begin
      route_check = {Send, CheckNone};
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_state <= CloseIdle;
      close_slot <= '0;
      close_entry <= '0;
      close_pass <= 1'b0;
      close_doppler <= '0;
      close_band <= 1'b0;
      close_mode <= 1'b0;
      close_epoch <= '0;
      close_mag <= '0;
    end else begin
      case (close_state)
        CloseIdle: begin
          if (|close_pending) begin
            close_slot <= close_pending[0] ? 2'd0 : close_pending[1] ? 2'd1 : close_pending[2] ? 2'd2 : 2'd3;
            close_entry <= slot_entry[close_pending[0] ? 2'd0 : close_pending[1] ? 2'd1 : close_pending[2] ? 2'd2 : 2'd3];
            close_state <= CloseRead;
          end
        end

        CloseRead: begin
          close_mag <= read_mag;
          close_band <= read_band;
          close_mode <= read_mode;
          close_epoch <= read_epoch;
          close_state <= CloseMultiply;
        end

        CloseMultiply: begin
          if (threshold_done) begin
            close_pass <= {4'b0000, close_mag, 4'b0000} >= threshold_product;
            close_doppler <= slot_first[close_slot] + bin_product[31:0];
            close_state <= CloseRefine;
          end
        end

        CloseRefine: begin
          if (refine) begin
            close_doppler <= neighbour_upper ? close_doppler + quarter_step : close_doppler - quarter_step;
          end
          close_state <= CloseDecide;
        end

        default: begin
          close_state <= CloseIdle;
        end
      endcase
    end
  end

  assign close_read = close_state == CloseIdle && |close_pending;
  assign close_write = close_state == CloseDecide;

  always_comb begin
    close_check = CheckNone;
    if (!close_pass) begin
      close_next = Free;
    end else if (close_mode && ctrl[4]) begin
      close_next = close_epoch == band_epoch[2*close_band +: 2] ? Test : Found;
    end else begin
      {close_next, close_check} = route_check(close_band, ctrl, band_stopped);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
      slot_release_index <= '0;
    end else begin
      slot_release <= close_write;
      slot_release_index <= close_slot;
    end
  end

  // dispatch
  logic [1:0] dispatch_hold;
  logic       pick_send;
  logic       pick_check;
  logic       pick_test;
  logic [4:0] pick_entry;

  always_comb begin
    pick_send = 1'b0;
    pick_check = 1'b0;
    pick_test = 1'b0;
    pick_entry = '0;
    if (!close_read && dispatch_hold == 2'd0) begin
      if (send_ready && |send_waiting) begin
        pick_send = 1'b1;
        pick_entry = lowest(send_waiting);
      end else if (check_ready && |check_waiting) begin
        pick_check = 1'b1;
        pick_entry = lowest(check_waiting);
      end else if (test_ready && |test_waiting) begin
        pick_test = 1'b1;
        pick_entry = lowest(test_waiting);
      end
    end
  end

  assign read_index = close_read ? (close_pending[0] ? slot_entry[0] : close_pending[1] ? slot_entry[1] : close_pending[2] ? slot_entry[2] : slot_entry[3]) : pick_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_hold <= '0;
      send_start <= 1'b0;
      check_start <= 1'b0;
      test_start <= 1'b0;
      read_entry <= '0;
      read_gen <= '0;
      read_band <= 1'b0;
      read_mode <= 1'b0;
      read_k <= '0;
      read_sat <= '0;
      read_check <= '0;
      read_mag <= '0;
      read_lag2 <= '0;
      read_stamp <= '0;
      read_doppler <= '0;
      read_epoch <= '0;
    end else begin
      send_start <= pick_send;
      check_start <= pick_check;
      test_start <= pick_test;
      if (pick_send || pick_check || pick_test) begin
        dispatch_hold <= 2'd2;
      end else if (dispatch_hold != 2'd0) begin
        dispatch_hold <= dispatch_hold - 2'd1;
      end
      read_entry <= read_index;
      read_gen <= gen[read_index[IndexWidth-1:0]];
      read_band <= band[read_index[IndexWidth-1:0]];
      read_mode <= mode[read_index[IndexWidth-1:0]];
      read_k <= sat_k[read_index[IndexWidth-1:0]];
      read_sat <= sat[read_index[IndexWidth-1:0]];
      read_check <= check[read_index[IndexWidth-1:0]];
      read_mag <= mag[read_index[IndexWidth-1:0]];
      read_lag2 <= lag2[read_index[IndexWidth-1:0]];
      read_stamp <= stamp[read_index[IndexWidth-1:0]];
      read_doppler <= doppler[read_index[IndexWidth-1:0]];
      read_epoch <= epoch[read_index[IndexWidth-1:0]];
    end
  end

  // entry updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CAND_ENTRIES; i++) begin
        state[i] <= Free;
        gen[i] <= '0;
        sat_k[i] <= '0;
        sat[i] <= '0;
        mag[i] <= '0;
        lag2[i] <= '0;
        stamp[i] <= '0;
        doppler[i] <= '0;
        epoch[i] <= '0;
        check[i] <= '0;
      end
      taken <= '0;
      empty <= '0;
      band <= '0;
      mode <= '0;
    end else begin
      for (int i = 0; i < CAND_ENTRIES; i++) begin

        // best peak of the sweep
        if (peak_valid && peak_select[i] && better) begin
          mag[i] <= peak_mag;
          lag2[i] <= {peak_lag, 1'b0};
          stamp[i] <= peak_stamp;
          epoch[i] <= peak_epoch;
          empty[i] <= 1'b0;
        end

        // state
        if (reserve && reserve_entry == 5'(i)) begin
          state[i] <= Sweep;
          gen[i] <= gen[i] + 2'd1;
          taken[i] <= 1'b0;
          empty[i] <= 1'b1;
          band[i] <= reserve_band;
          mode[i] <= reserve_mode;
          sat_k[i] <= reserve_k;
          sat[i] <= reserve_sat;
        end else if ((state[i] == Test && stop_event[band[i]]) || (state[i] == Check && stop_event[~band[i]]) || test_stale[i]) begin
          state[i] <= Found;
          gen[i] <= gen[i] + 2'd1;
          taken[i] <= 1'b0;
        end else if (close_write && close_entry == 5'(i)) begin
          state[i] <= close_next;
          check[i] <= close_check;
          doppler[i] <= close_doppler;
        end else if (test_done && test_done_entry == 5'(i) && test_done_gen == gen[i] && state[i] == Test && taken[i]) begin
          taken[i] <= 1'b0;
          if (test_pass) begin
            lag2[i] <= test_lag2;
            {state[i], check[i]} <= route_check(band[i], ctrl, band_stopped);
          end else begin
            state[i] <= Free;
          end
        end else if (check_done && check_done_entry == 5'(i) && check_done_gen == gen[i] && state[i] == Check && taken[i]) begin
          taken[i] <= 1'b0;
          if (check_pass) begin
            state[i] <= Send;
            check[i] <= CheckConfirmed;
          end else begin
            state[i] <= Free;
          end
        end else if (send_done && send_done_entry == 5'(i) && send_done_gen == gen[i] && state[i] == Send && taken[i]) begin
          taken[i] <= 1'b0;
          state[i] <= Free;
        end else if ((pick_send || pick_check || pick_test) && pick_entry == 5'(i)) begin
          taken[i] <= 1'b1;
        end else if (release_found && research_entry == 5'(i)) begin
          state[i] <= Free;
        end
      end
    end
  end

endmodule
