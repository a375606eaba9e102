// Code generator: sends one partition a code sampled to 2,048 points as 1,024 beats of two points.
// Point n takes chip (n * 1023) >> 11, so the chip source advances once a beat except at beat 512,
// and beat 0 repeats chip 0. SPS chips come from the G1 and G2 registers; restricted-service chips
// are first collected whole from the rs_ stream, because that stream cannot be held back.
// A kept job only collects the code, for the bump-jump test, which then reads the store directly;
// later restricted-service jobs wait until the test lets it go.
module acq_codegen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       code_req_valid,
  output logic       code_req_ready,
  input  logic       code_restricted,
  input  logic       code_keep,
  input  logic [9:0] code_g2,
  input  logic [5:0] code_sat,
  input  logic       code_band,
  input  logic [1:0] code_part,
  output logic       cod_valid,
  output logic       cod_first,
  output logic [1:0] cod_part,
  output logic [1:0] cod_data,
  output logic       rs_req,
  output logic [5:0] rs_req_id,
  output logic       rs_req_band,
  output logic [1:0] rs_req_tag,
  output logic       rs_ready,
  input  logic       rs_valid,
  input  logic       rs_first,
  input  logic [1:0] rs_tag,
  input  logic [7:0] rs_chip,
  input  logic       store_hold,
  output logic       store_kept,
  input  logic [6:0] store_address,
  output logic [7:0] store_byte
);

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    STREAM
  } state_t;

  state_t     state;
  logic       restricted;
  logic       keep;
  logic [9:0] point;
  logic       last_chip;
  logic       chip;
  logic       advance;
  logic [9:0] g1;
  logic [9:0] g2;

  logic       locked;
  logic [6:0] beat_count;
  logic       take;
  logic [6:0] take_index;
  logic       store_en;
  logic [6:0] store_index;
  logic [7:0] store_chips;
  logic [7:0] store [128];
  logic [6:0] read_index;
  logic [7:0] next_byte;
  logic [7:0] chip_byte;
  logic [2:0] bit_index;

  assign code_req_ready = (state == IDLE) && !(store_kept && code_restricted && !code_keep);
  assign rs_ready = rs_req;

  // Restricted-service beats: discard until the first beat of the current tag
  assign take = rs_req & rs_valid & (rs_tag == rs_req_tag) & (locked | rs_first);

  // A later first beat of the current tag starts the code again from chip 0
  assign take_index = rs_first ? 7'd0 : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_req <= 1'b0;
      rs_req_id <= '0;
      rs_req_band <= 1'b0;
      rs_req_tag <= '0;
      locked <= 1'b0;
      beat_count <= '0;
      store_en <= 1'b0;
      store_index <= '0;
    end else begin
      store_en <= take;
      store_index <= take_index;
      if (code_req_valid && code_req_ready && code_restricted) begin
        rs_req <= 1'b1;
        rs_req_id <= code_sat;
        rs_req_band <= code_band;
        locked <= 1'b0;
        beat_count <= '0;
      end else if (take) begin
        locked <= 1'b1;
        beat_count <= take_index + 7'd1;

        // Last beat: drop the request, next tag
        if (take_index == 7'd127) begin
          rs_req <= 1'b0;
          rs_req_tag <= rs_req_tag + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    store_chips <= rs_chip;
  end

  // Chip store, one beat of eight chips a byte
  always_ff @(posedge clk) begin
    if (store_en) begin
      store[store_index] <= store_chips;
    end
  end

  // The bump-jump test reads the store whenever no restricted-service job needs it.
  logic [6:0] address;

  assign address = (state == COLLECT || (state == STREAM && restricted)) ? read_index : store_address;
  assign store_byte = next_byte;

  always_ff @(posedge clk) begin
    next_byte <= store[address];
  end

  // Chip source
  assign chip = restricted ? chip_byte[0] : (g1[9] ^ g2[9]);
  assign advance = (point != 10'd512);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      restricted <= 1'b0;
      keep <= 1'b0;
      store_kept <= 1'b0;
      cod_part <= '0;
      point <= '0;
      g1 <= '0;
      g2 <= '0;
      read_index <= '0;
      chip_byte <= '0;
      bit_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          point <= '0;
          bit_index <= '0;
          read_index <= '0;
          if (!store_hold) begin
            store_kept <= 1'b0;
          end
          if (code_req_valid && code_req_ready) begin
            restricted <= code_restricted;
            keep <= code_keep;
            if (code_restricted) begin
              store_kept <= 1'b0;
            end
            cod_part <= code_part;
            g1 <= '1;
            g2 <= code_g2;
            state <= code_restricted ? COLLECT : STREAM;
          end
        end

        COLLECT: begin
          if (!store_hold) begin
            store_kept <= 1'b0;
          end
          if (store_en && store_index == 7'd127) begin
            chip_byte <= next_byte;
            read_index <= 7'd1;
            if (keep) begin
              store_kept <= store_hold;
              state <= IDLE;
            end else begin
              state <= STREAM;
            end
          end
        end

        default: begin
          point <= point + 10'd1;
          if (point == 10'd1023) begin
            state <= IDLE;
          end
          if (advance) begin
            g1 <= {g1[8:0], g1[2] ^ g1[9]};
            g2 <= {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
            bit_index <= bit_index + 3'd1;
            if (bit_index == 3'd7) begin
              chip_byte <= next_byte;
              read_index <= read_index + 7'd1;
            end else begin
              chip_byte <= {1'b0, chip_byte[7:1]};
            end
          end
        end
      endcase
    end
  end

  // Code beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cod_valid <= 1'b0;
      cod_first <= 1'b0;
      cod_data <= '0;
      last_chip <= 1'b0;
    end else begin
      cod_valid <= (state == STREAM);
      cod_first <= (state == STREAM) && (point == 10'd0);
      if (point == 10'd0 || point > 10'd512) begin
        cod_data <= {chip, chip};
      end else if (point == 10'd512) begin
        cod_data <= {last_chip, last_chip};
      end else begin
        cod_data <= {chip, last_chip};
      end
      if (advance) begin
        last_chip <= chip;
      end
    end
  end

endmodule
