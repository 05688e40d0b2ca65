// Carry chain with a custom bit function

module carry_chain #(
  parameter int          WIDTH    = 8,
  parameter logic [15:0] INIT     = 16'h96AA,   // bit function, indexed {d, c, b, a}
  parameter bit          CARRY_IN  = 1'b0,      // take carry_in through an extra slot
  parameter bit          CARRY_LOW = 1'b0       // carry in when carry_in is low
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Every bit adds two terms, first(a, b) and second(a, b, c, d), and INIT
  // holds their XOR. The cell generates INIT at c = d = 0 when the two
  // terms are equal, so INIT[3:0] must be first(a, b), and second must be
  // zero whenever c = d = 0.
  localparam int LOW   = CARRY_IN ? 1 : 0;
  localparam int CELLS = (WIDTH + LOW + 1) / 2;
  localparam int SLOTS = 2 * CELLS;

  logic [SLOTS-1:0] slot_a, slot_b, slot_c, slot_d, slot_sum;
  logic [CELLS:0]   carry;

  // place the bits above the carry slot
  always_comb begin
    slot_a = '0;
    slot_b = '0;
    slot_c = '0;
    slot_d = '0;
    slot_a[WIDTH+LOW-1:LOW] = a;
    slot_b[WIDTH+LOW-1:LOW] = b;
    slot_c[WIDTH+LOW-1:LOW] = c;
    slot_d[WIDTH+LOW-1:LOW] = d;
    if (CARRY_IN) begin
      slot_a[0] = carry_in;
      slot_d[0] = 1'b1;
    end
  end

  assign carry[0] = 1'b0;

  // The carry slot propagates nothing, because its d is high, and
  // generates its a input or the inverse.
  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    CCU2C #(
      .INIT0     (k == 0 && CARRY_IN ? (CARRY_LOW ? 16'h0005 : 16'h000A) : INIT),
      .INIT1     (INIT),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (carry[k]),
      .A0   (slot_a[2*k]),   .B0 (slot_b[2*k]),   .C0 (slot_c[2*k]),   .D0 (slot_d[2*k]),
      .A1   (slot_a[2*k+1]), .B1 (slot_b[2*k+1]), .C1 (slot_c[2*k+1]), .D1 (slot_d[2*k+1]),
      .S0   (slot_sum[2*k]),
      .S1   (slot_sum[2*k+1]),
      .COUT (carry[k+1])
    );
  end

  assign sum = slot_sum[WIDTH+LOW-1:LOW];

endmodule
