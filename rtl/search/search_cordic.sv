// Pipelined CORDIC rotator in rotation mode with two iterations a stage.
// An operand whose angle lies in the left half-plane is first turned by half
// a turn, then sixteen iterations drive the angle towards zero. A valid flag
// and a tag travel with every operand.
module search_cordic #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [15:0]   in_x,
  input  logic signed [15:0]   in_y,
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

  // Our inputs are samples times 64 (at most 8,192) or the twiddle seed 9,949, so
  // x and y stay below 19,100 in every iteration: 16 bits hold them exactly and
  // the output clamp never acts. The angle left after iteration i lies within
  // about A[i], so each stage keeps only the bits of z that it can still reach.
  localparam int Z_WIDTH [STAGES] = '{19, 18, 16, 14, 12, 10, 8, 6};

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic [19:0]        z;
  } vector_t;

  function automatic vector_t iterate(input vector_t current, input int shift);
    logic signed [15:0] x_shifted;
    logic signed [15:0] y_shifted;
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

  logic                 fold;
  vector_t              folded;
  vector_t              state [STAGES];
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

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [15:0]          x;
    logic signed [15:0]          y;
    logic [Z_WIDTH[stage]-1:0]   z;

    always_ff @(posedge clock) begin
      if (stage == 0) begin
        x <= folded.x;
        y <= folded.y;
        z <= folded.z[Z_WIDTH[stage]-1:0];
      end else begin
        x <= next_state[stage-1].x;
        y <= next_state[stage-1].y;
        z <= next_state[stage-1].z[Z_WIDTH[stage]-1:0];
      end
    end

    assign state[stage] = '{x: x, y: y, z: 20'(signed'(z))};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], in_valid};
    end
  end

  always_ff @(posedge clock) begin
    tag[0] <= in_tag;
    for (int stage = 0; stage < STAGES; stage++) begin
      tag[stage+1] <= tag[stage];
    end
    out_x <= next_state[STAGES-1].x;
    out_y <= next_state[STAGES-1].y;
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];

endmodule
