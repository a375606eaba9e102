// Candidate table.
// Each entry follows one satellite from its sweep through validation. A sweep
// reserves an entry and a sweep slot, every peak of the sweep is read,
// compared and written back in one cycle, and when the last bin has reported
// the threshold test and the Doppler refinement choose the next state.
// We keep four sweep slots because four partitions can each hold a bin of a
// different sweep: only one sweep per band issues bins, but the next sweep of
// a band starts while the previous one drains, and with one bin a sweep every
// partition can be running its own sweep. Fewer slots would leave partitions
// idle with satellites waiting, and a fifth slot could never be given a partition.
// Validation units read an entry over a 32-bit bus in four beats and report
// with the entry's generation, so that a result for an entry freed meanwhile
// is dropped.
module acq_table #(
  parameter int CAND_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // configuration and band state
  input  logic [4:0]              ctrl,
  input  logic [7:0]              thresh,
  input  logic [1:0]              band_stopped,
  input  logic [3:0]              band_epoch,

  // sweep reservation from the scheduler
  input  logic                    reserve,
  input  logic [4:0]              reserve_entry,
  input  logic [1:0]              reserve_slot,
  input  logic [3:0]              reserve_k,
  input  logic [5:0]              reserve_sat,
  input  logic                    reserve_band,
  input  logic                    reserve_mode,
  input  logic                    reserve_single,
  output logic                    free_valid,
  output logic [4:0]              free_entry,
  output logic [15:0]             sat_busy,
  output logic                    table_full,

  // sweep slots
  input  logic [3:0][31:0]        slot_first,
  input  logic [3:0][31:0]        slot_step,
  output logic                    slot_release,
  output logic [1:0]              slot_release_index,

  // sweep peaks, registered with the entry decoded
  input  logic                    peak_valid,
  input  logic [CAND_ENTRIES-1:0] peak_select,
  input  logic [1:0]              peak_slot,
  input  logic [5:0]              peak_bin,
  input  logic [23:0]             peak_mag,
  input  logic [10:0]             peak_lag,
  input  logic [18:0]             peak_mean,
  input  logic [31:0]             peak_stamp,
  input  logic [1:0]              peak_epoch,
  input  logic                    peak_last,

  // entry read bus to the validation units and the result port
  output logic                    test_start,
  output logic                    check_start,
  output logic                    send_start,
  output logic                    read_valid,
  output logic [1:0]              read_beat,
  output logic [4:0]              read_entry,
  output logic [31:0]             read_word,
  input  logic                    test_ready,
  input  logic                    check_ready,
  input  logic                    send_ready,

  // validation results
  input  logic                    test_done,
  input  logic [4:0]              test_done_entry,
  input  logic [1:0]              test_done_gen,
  input  logic                    test_pass,
  input  logic [10:0]             test_lag,
  input  logic                    check_done,
  input  logic [4:0]              check_done_entry,
  input  logic [1:0]              check_done_gen,
  input  logic                    check_pass,
  input  logic                    send_done,
  input  logic [4:0]              send_done_entry,
  input  logic [1:0]              send_done_gen
);

  localparam logic [2:0] Free = 3'd0;
  localparam logic [2:0] Sweep = 3'd1;
  localparam logic [2:0] Test = 3'd3;
  localparam logic [2:0] Check = 3'd4;
  localparam logic [2:0] Send = 3'd5;

  localparam int IndexWidth = $clog2(CAND_ENTRIES);

  localparam logic [1:0] CheckNone = 2'd0;
  localparam logic [1:0] CheckConfirmed = 2'd1;
  localparam logic [1:0] CheckStopped = 2'd2;
  localparam logic [1:0] CheckDisabled = 2'd3;

  // entries
  logic [2:0]  state [CAND_ENTRIES];
  logic [1:0]  gen [CAND_ENTRIES];
  logic [3:0]  sat_k [CAND_ENTRIES];
  logic [5:0]  sat [CAND_ENTRIES];
  logic [23:0] mag [CAND_ENTRIES];
  logic [10:0] lag [CAND_ENTRIES];
  logic [31:0] stamp [CAND_ENTRIES];
  logic [31:0] doppler [CAND_ENTRIES];
  logic [1:0]  epoch [CAND_ENTRIES];
  logic [1:0]  check [CAND_ENTRIES];
  logic [CAND_ENTRIES-1:0] taken;
  logic [CAND_ENTRIES-1:0] empty;
  logic [CAND_ENTRIES-1:0] band;
  logic [CAND_ENTRIES-1:0] mode;

  // sweep slots: best bin, its mean and its two neighbours
  logic [4:0]  slot_entry [4];
  logic [5:0]  best_bin [4];
  logic [18:0] best_mean [4];
  logic [23:0] lower_mag [4];
  logic [23:0] upper_mag [4];
  logic [3:0]  slot_single;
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
  logic [CAND_ENTRIES-1:0] test_stale;
  logic [CAND_ENTRIES-1:0] test_waiting;
  logic [CAND_ENTRIES-1:0] check_waiting;
  logic [CAND_ENTRIES-1:0] send_waiting;
  logic [CAND_ENTRIES-1:0] abandon;

  always_comb begin
    for (int i = 0; i < CAND_ENTRIES; i++) begin
      is_free[i] = state[i] == Free;
      test_stale[i] = state[i] == Test && !taken[i] && epoch[i] != band_epoch[2*band[i] +: 2];
      test_waiting[i] = state[i] == Test && !taken[i] && !test_stale[i];
      check_waiting[i] = state[i] == Check && !taken[i];
      send_waiting[i] = state[i] == Send && !taken[i];
      abandon[i] = (state[i] == Test && stop_event[band[i]]) || (state[i] == Check && stop_event[~band[i]]) || test_stale[i];
    end
  end

  // free entry and busy satellites, one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_entry <= '0;
      table_full <= 1'b0;
      sat_busy <= '0;
    end else begin
      free_valid <= |is_free;
      free_entry <= lowest(is_free);
      table_full <= ~|is_free;
      for (int k = 0; k < 16; k++) begin
        sat_busy[k] <= 1'b0;
        for (int i = 0; i < CAND_ENTRIES; i++) begin
          if (!is_free[i] && sat_k[i] == 4'(k)) begin
            sat_busy[k] <= 1'b1;
          end
        end
      end
    end
  end

  // peak merge
  // The addressed entry is read, compared and written back within the cycle,
  // because the next peak for the same entry can follow directly.
  logic [23:0] merge_mag;
  logic        merge_empty;
  logic        better;

  always_comb begin
    merge_mag = '0;
    for (int i = 0; i < CAND_ENTRIES; i++) begin
      merge_mag = merge_mag | ({24{peak_select[i]}} & mag[i]);
    end
    merge_empty = |(peak_select & empty);
  end

  assign better = merge_empty || peak_mag > merge_mag || (peak_mag == merge_mag && peak_bin < best_bin[peak_slot]);

  // A neighbour counts only if it reports after its bin became next to the best.
  logic close_write;
  logic [1:0] close_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_entry[s] <= '0;
        best_bin[s] <= '0;
        best_mean[s] <= '0;
        lower_mag[s] <= '0;
        upper_mag[s] <= '0;
      end
      slot_single <= '0;
      close_pending <= '0;
    end else begin
      if (reserve) begin
        slot_entry[reserve_slot] <= reserve_entry;
        slot_single[reserve_slot] <= reserve_single;
      end

      if (peak_valid) begin
        if (better) begin
          best_bin[peak_slot] <= peak_bin;
          best_mean[peak_slot] <= peak_mean;
          lower_mag[peak_slot] <= '0;
          upper_mag[peak_slot] <= '0;
        end else if (peak_bin == best_bin[peak_slot] - 6'd1) begin
          lower_mag[peak_slot] <= peak_mag;
        end else if (peak_bin == best_bin[peak_slot] + 6'd1) begin
          upper_mag[peak_slot] <= peak_mag;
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

  // read bus: entry fields in four beats
  logic                    bus_busy;
  logic [1:0]              bus_beat;
  logic [IndexWidth-1:0]   bus_index;
  logic [2:0]              bus_target;
  logic                    bus_start;
  logic [IndexWidth-1:0]   start_index;
  logic [2:0]              start_target;
  logic [31:0]             bus_value;

  always_comb begin
    case (bus_beat)
      2'd0: bus_value = {3'd0, epoch[bus_index], gen[bus_index], check[bus_index], band[bus_index], mode[bus_index],
                         sat_k[bus_index], sat[bus_index], lag[bus_index]};
      2'd1: bus_value = {8'd0, mag[bus_index]};
      2'd2: bus_value = stamp[bus_index];
      default: bus_value = doppler[bus_index];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_busy <= 1'b0;
      bus_beat <= '0;
      bus_index <= '0;
      bus_target <= '0;
      read_valid <= 1'b0;
      read_beat <= '0;
      read_entry <= '0;
      read_word <= '0;
      test_start <= 1'b0;
      check_start <= 1'b0;
      send_start <= 1'b0;
    end else begin
      read_valid <= bus_busy;
      read_beat <= bus_beat;
      read_word <= bus_value;
      test_start <= bus_busy && bus_beat == 2'd3 && bus_target == 3'd1;
      check_start <= bus_busy && bus_beat == 2'd3 && bus_target == 3'd2;
      send_start <= bus_busy && bus_beat == 2'd3 && bus_target == 3'd3;
      if (bus_start) begin
        bus_busy <= 1'b1;
        bus_beat <= '0;
        bus_index <= start_index;
        bus_target <= start_target;
        read_entry <= 5'(start_index);
      end else if (bus_busy) begin
        bus_beat <= bus_beat + 2'd1;
        if (bus_beat == 2'd3) begin
          bus_busy <= 1'b0;
        end
      end
    end
  end

  // sweep close
  typedef enum logic [2:0] {
    CloseIdle,
    CloseRead,
    CloseThreshold,
    CloseBin,
    CloseRefine,
    CloseDecide
  } close_state_t;

  close_state_t close_state;
  logic         close_pass;
  logic [31:0]  close_doppler;
  logic         close_band;
  logic         close_mode;
  logic [1:0]   close_epoch;
  logic [23:0]  close_mag;
  logic [2:0]   close_next;
  logic [1:0]   close_check;
  logic         close_claim;
  logic [1:0]   pending_slot;

  assign pending_slot = close_pending[0] ? 2'd0 : close_pending[1] ? 2'd1 : close_pending[2] ? 2'd2 : 2'd3;
  assign close_claim = close_state == CloseIdle && |close_pending && !bus_busy && !read_valid;

  // one serial multiplier for the threshold and then the bin's Doppler
  logic               multiply_start;
  logic signed [31:0] multiplicand;
  logic [7:0]         multiplier;
  logic               multiply_done;
  logic signed [39:0] product;

  assign multiply_start = (close_state == CloseRead && read_valid && read_beat == 2'd3) || (close_state == CloseThreshold && multiply_done);
  assign multiplicand = close_state == CloseRead ? {13'd0, best_mean[close_slot]} : slot_step[close_slot];
  assign multiplier = close_state == CloseRead ? thresh : {2'b00, best_bin[close_slot]};

  acq_serial_multiply #(
    .MULTIPLICAND_WIDTH (32),
    .MULTIPLIER_WIDTH   (8)
  ) u_multiply (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .busy         (),
    .done         (multiply_done),
    .product      (product)
  );

  // larger neighbour, the lower bin on a tie; an edge bin has only one
  logic        lower_exists;
  logic        upper_exists;
  logic        neighbour_upper;
  logic [23:0] neighbour_mag;
  logic        refine;
  logic [31:0] quarter_step;

  assign lower_exists = best_bin[close_slot] != 6'd0;
  assign upper_exists = !(slot_single[close_slot] || (best_bin[close_slot] == 6'd63));
  assign neighbour_upper = upper_exists && (!lower_exists || upper_mag[close_slot] > lower_mag[close_slot]);
  assign neighbour_mag = neighbour_upper ? upper_mag[close_slot] : lower_mag[close_slot];
  assign refine = (lower_exists || upper_exists) && {neighbour_mag, 1'b0} >= {1'b0, close_mag};
  assign quarter_step = $signed(slot_step[close_slot]) >>> 2;

  // validation route after a pass
  function automatic logic [4:0] route_check(input logic home_band, input logic [4:0] control, input logic [1:0] stopped);
    logic other;
    other = ~home_band;
    if (control[3] && control[1 + other]) begin
      route_check = stopped[other] ? {Send, CheckStopped} : {Check, CheckNone};
    end else begin
      route_check = {Send, control[3] ? CheckDisabled : CheckNone};
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_state <= CloseIdle;
      close_slot <= '0;
      close_pass <= 1'b0;
      close_doppler <= '0;
      close_band <= 1'b0;
      close_mode <= 1'b0;
      close_epoch <= '0;
      close_mag <= '0;
    end else begin
      case (close_state)
        CloseIdle: begin
          if (close_claim) begin
            close_slot <= pending_slot;
            close_state <= CloseRead;
          end
        end

        CloseRead: begin
          if (read_valid && read_beat == 2'd0) begin
            close_epoch <= read_word[28:27];
            close_band <= read_word[22];
            close_mode <= read_word[21];
          end
          if (read_valid && read_beat == 2'd1) begin
            close_mag <= read_word[23:0];
          end
          if (read_valid && read_beat == 2'd3) begin
            close_state <= CloseThreshold;
          end
        end

        CloseThreshold: begin
          if (multiply_done) begin
            close_pass <= {4'd0, close_mag, 4'd0} >= product[31:0];
            close_state <= CloseBin;
          end
        end

        CloseBin: begin
          if (multiply_done) begin
            close_doppler <= slot_first[close_slot] + product[31:0];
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

  assign close_write = close_state == CloseDecide;

  always_comb begin
    close_check = CheckNone;
    if (!close_pass) begin
      close_next = Free;
    end else if (close_mode && ctrl[4]) begin
      close_next = close_epoch == band_epoch[2*close_band +: 2] ? Test : Free;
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

  // dispatch, the sweep close first
  logic pick_send;
  logic pick_check;
  logic pick_test;

  always_comb begin
    pick_send = 1'b0;
    pick_check = 1'b0;
    pick_test = 1'b0;
    start_target = 3'd0;
    start_index = IndexWidth'(slot_entry[pending_slot]);
    // A unit drops its ready only after its last beat, so the bus rests a cycle then.
    if (!bus_busy && !read_valid && !close_claim) begin
      if (send_ready && |send_waiting) begin
        pick_send = 1'b1;
        start_target = 3'd3;
        start_index = IndexWidth'(lowest(send_waiting));
      end else if (check_ready && |check_waiting) begin
        pick_check = 1'b1;
        start_target = 3'd2;
        start_index = IndexWidth'(lowest(check_waiting));
      end else if (test_ready && |test_waiting) begin
        pick_test = 1'b1;
        start_target = 3'd1;
        start_index = IndexWidth'(lowest(test_waiting));
      end
    end
  end

  assign bus_start = close_claim || pick_send || pick_check || pick_test;

  // entry updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CAND_ENTRIES; i++) begin
        state[i] <= Free;
        gen[i] <= '0;
        sat_k[i] <= '0;
        sat[i] <= '0;
        mag[i] <= '0;
        lag[i] <= '0;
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

        // An epoch that differs from its band's is held one step behind it, so
        // that no number of stops brings a stale entry level with its band again.
        if (epoch[i] != band_epoch[2*band[i] +: 2]) begin
          epoch[i] <= band_epoch[2*band[i] +: 2] - 2'd1;
        end

        // best peak of the sweep
        if (peak_valid && peak_select[i] && better) begin
          mag[i] <= peak_mag;
          lag[i] <= peak_lag;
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
        end else if (abandon[i]) begin
          state[i] <= Free;
          taken[i] <= 1'b0;
        end else if (close_write && slot_entry[close_slot] == 5'(i)) begin
          state[i] <= close_next;
          check[i] <= close_check;
          doppler[i] <= close_doppler;
        end else if (test_done && test_done_entry == 5'(i) && test_done_gen == gen[i] && state[i] == Test && taken[i]) begin
          taken[i] <= 1'b0;
          if (test_pass) begin
            lag[i] <= test_lag;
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
        end else if ((pick_send || pick_check || pick_test) && start_index == IndexWidth'(i)) begin
          taken[i] <= 1'b1;
        end
      end
    end
  end

endmodule
