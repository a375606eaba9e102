// Pipelined CORDIC rotator in rotation mode with two iterations a stage.
// An operand whose angle lies in the left half-plane is first turned by half
// a turn, then sixteen iterations drive the angle towards zero and the result
// is clamped to 16 bits. A valid flag and a tag travel with every operand.
module search_cordic #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [17:0]   in_x,
  input  logic signed [17:0]   in_y,
  input  logic [19:0]          in_z,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [15:0]   out_x,
  output logic signed [15:0]   out_y
);

  localparam int STAGES = 8;

  localparam logic [19:0] ANGLE [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [19:0]        z;
  } vector_t;

  function automatic vector_t iterate(input vector_t current, input int shift);
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    x_shifted = current.x >>> shift;
    y_shifted = current.y >>> shift;
    if (current.z[19]) begin
      iterate.x = current.x + y_shifted;
      iterate.y = current.y - x_shifted;
      iterate.z = current.z + ANGLE[shift];
    end else begin
      iterate.x = current.x - y_shifted;
      iterate.y = current.y + x_shifted;
      iterate.z = current.z - ANGLE[shift];
    end
  endfunction

  function automatic logic signed [15:0] clamp(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      clamp = 16'sh7fff;
    end else if (value < -18'sd32768) begin
      clamp = 16'sh8000;
    end else begin
      clamp = value[15:0];
    end
  endfunction

  logic                 fold;
  vector_t              folded;
  vector_t              state [STAGES+1];
  vector_t              next_state [STAGES];
  logic [STAGES:0]      valid;
  logic [TAG_WIDTH-1:0] tag [STAGES+1];

  // half-turn fold
  assign fold = in_z[19] ^ in_z[18];
  assign folded.x = fold ? -in_x : in_x;
  assign folded.y = fold ? -in_y : in_y;
  assign folded.z = {in_z[19] ^ fold, in_z[18:0]};

  // iterations
  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      next_state[stage] = iterate(iterate(state[stage], 2 * stage), 2 * stage + 1);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[STAGES-1:0], in_valid};
      out_valid <= valid[STAGES];
    end
  end

  always_ff @(posedge clock) begin
    state[0] <= folded;
    tag[0] <= in_tag;
    for (int stage = 0; stage < STAGES; stage++) begin
      state[stage+1] <= next_state[stage];
      tag[stage+1] <= tag[stage];
    end
    out_tag <= tag[STAGES];
    out_x <= clamp(state[STAGES].x);
    out_y <= clamp(state[STAGES].y);
  end

endmodule
