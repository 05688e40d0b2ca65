// Carry cell model and add_sub testbench

module tb_ccu2c;

  localparam int TABLES = 6;
  localparam logic [16*TABLES-1:0] TABLE0 = {16'hF00F, 16'h1234, 16'hA55A, 16'h6996, 16'h000A, 16'h96AA};
  localparam logic [16*TABLES-1:0] TABLE1 = {16'h0FF0, 16'hFEDC, 16'h5AA5, 16'h8E71, 16'h96AA, 16'h96AA};

  int errors = 0;
  int checks = 0;

  // Reference cell
  // Each half sums its table output with the incoming carry and passes the
  // carry on when the table is one. Otherwise it generates the table entry
  // at C = D = 0, unless it injects.
  function automatic logic [2:0] reference(input logic [15:0] init0, init1, input bit inject0, inject1,
                                           input logic [8:0] pins);
    logic cin, s0, s1, c0, c1, f0, f1, g0, g1;
    int   i0, i1;
    cin = pins[8];
    i0  = int'(pins[3:0]);
    i1  = int'(pins[7:4]);
    f0  = init0[i0];
    f1  = init1[i1];
    g0  = inject0 ? 1'b0 : init0[i0 % 4];
    g1  = inject1 ? 1'b0 : init1[i1 % 4];
    s0  = inject0 ? f0 : f0 ^ cin;
    c0  = (f0 & cin) | (!f0 & g0);
    s1  = inject1 ? f1 : f1 ^ c0;
    c1  = (f1 & c0) | (!f1 & g1);
    return {c1, s1, s0};
  endfunction

  // Cells under test
  logic [8:0] pins;
  logic [2:0] result [TABLES][4];

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    for (genvar j = 0; j < 4; j++) begin : g_inject
      CCU2C #(
        .INIT0     (TABLE0[16*t +: 16]),
        .INIT1     (TABLE1[16*t +: 16]),
        .INJECT1_0 (j % 2 == 1 ? "YES" : "NO"),
        .INJECT1_1 (j / 2 == 1 ? "YES" : "NO")
      ) u_cell (
        .CIN (pins[8]),
        .A0  (pins[0]), .B0 (pins[1]), .C0 (pins[2]), .D0 (pins[3]),
        .A1  (pins[4]), .B1 (pins[5]), .C1 (pins[6]), .D1 (pins[7]),
        .S0  (result[t][j][0]),
        .S1  (result[t][j][1]),
        .COUT(result[t][j][2])
      );
    end
  end

  // Adders under test
  localparam int WIDE = 22;
  logic [5:0]      small_a, small_b;
  logic            subtract;
  logic [WIDE-1:0] wide_a, wide_b, wide_sum;
  logic [5:0]      small_sum [1:6];

  for (genvar w = 1; w <= 6; w++) begin : g_small
    add_sub #(.WIDTH(w)) u_add_sub (
      .a        (small_a[w-1:0]),
      .b        (small_b[w-1:0]),
      .subtract (subtract),
      .sum      (small_sum[w][w-1:0])
    );
  end

  // subtract on a low control
  logic [4:0] low_sum;

  add_sub #(.WIDTH(5), .ACTIVE_LOW(1'b1)) u_active_low (
    .a        (small_a[4:0]),
    .b        (small_b[4:0]),
    .subtract (subtract),
    .sum      (low_sum)
  );

  // custom functions, a load multiplexer and a gated sum
  logic [3:0] load_sum, gated_sum, state, step, load;
  logic       start, gate_first, gate_second;

  carry_chain #(.WIDTH(4), .INIT(16'hDE12)) u_load (
    .a        (state),
    .b        ({4{start}}),
    .c        (step),
    .d        (load),
    .carry_in (1'b0),
    .sum      (load_sum)
  );

  carry_chain #(.WIDTH(4), .INIT(16'h7888)) u_gated (
    .a        (state),
    .b        ({4{gate_first}}),
    .c        (step),
    .d        ({4{gate_second}}),
    .carry_in (1'b0),
    .sum      (gated_sum)
  );

  add_sub #(.WIDTH(WIDE)) u_wide (
    .a        (wide_a),
    .b        (wide_b),
    .subtract (subtract),
    .sum      (wide_sum)
  );

  initial begin
    logic [2:0]      expected;
    logic [5:0]      mask;
    logic [WIDE-1:0] wide_expected;

    // sweep every pin of every cell
    $display("  cells: %0d tables, four inject settings, all 512 pin states", TABLES);
    for (int p = 0; p < 512; p++) begin
      pins = 9'(p);
      #1;
      for (int t = 0; t < TABLES; t++)
        for (int j = 0; j < 4; j++) begin
          expected = reference(TABLE0[16*t +: 16], TABLE1[16*t +: 16], j % 2 == 1, j / 2 == 1, pins);
          checks++;
          if (result[t][j] !== expected) begin
            errors++;
            if (errors <= 5)
              $display("  cell %04h/%04h inject %0d pins %03h: got %b, expected %b",
                       TABLE0[16*t +: 16], TABLE1[16*t +: 16], j, pins, result[t][j], expected);
          end
        end
    end

    // sweep small adders exhaustively
    $display("  add_sub: widths 1 to 6 exhaustive");
    for (int s = 0; s < 2; s++)
      for (int a = 0; a < 64; a++)
        for (int b = 0; b < 64; b++) begin
          subtract = s[0];
          small_a  = 6'(a);
          small_b  = 6'(b);
          #1;
          for (int w = 1; w <= 6; w++) begin
            mask = 6'((1 << w) - 1);
            checks++;
            if ((small_sum[w] & mask) !== (6'(s != 0 ? a - b : a + b) & mask)) begin
              errors++;
              if (errors <= 5)
                $display("  width %0d: %0d %s %0d gave %0d", w, 6'(a) & mask, s != 0 ? "-" : "+", 6'(b) & mask,
                         small_sum[w] & mask);
            end
          end
        end

    // sweep the low-control adder and the custom functions
    $display("  add_sub active low, load and gated chains: exhaustive");
    for (int s = 0; s < 2; s++)
      for (int a = 0; a < 32; a++)
        for (int b = 0; b < 32; b++) begin
          subtract = s[0];
          small_a  = 6'(a);
          small_b  = 6'(b);
          #1;
          checks++;
          if (low_sum !== 5'(s != 0 ? a + b : a - b)) begin
            errors++;
            if (errors <= 5) $display("  active low: %0d %s %0d gave %0d", a, s != 0 ? "+" : "-", b, low_sum);
          end
        end
    for (int v = 0; v < 4096; v++) begin
      state       = 4'(v);
      step        = 4'(v >> 4);
      load        = 4'(v >> 8);
      start       = v[3] ^ v[6];
      gate_first  = v[1] ^ v[10];
      gate_second = v[2] ^ v[9];
      #1;
      checks += 2;
      if (load_sum !== (start ? load : state + step)) begin
        errors++;
        if (errors <= 5) $display("  load: start %0d state %0d step %0d load %0d gave %0d", start, state, step, load, load_sum);
      end
      if (gated_sum !== (gate_first ? state : 4'd0) + (gate_second ? step : 4'd0)) begin
        errors++;
        if (errors <= 5) $display("  gated: %0d %0d by %0d %0d gave %0d", state, step, gate_first, gate_second, gated_sum);
      end
    end

    // try random wide operands
    $display("  add_sub: width %0d, 20000 random operands", WIDE);
    for (int k = 0; k < 20000; k++) begin
      wide_a   = WIDE'($urandom);
      wide_b   = WIDE'($urandom);
      subtract = 1'($urandom);
      if (k % 100 == 0) wide_b = '1;
      #1;
      wide_expected = subtract ? wide_a - wide_b : wide_a + wide_b;
      checks++;
      if (wide_sum !== wide_expected) begin
        errors++;
        if (errors <= 5) $display("  width %0d: %h %s %h gave %h", WIDE, wide_a, subtract ? "-" : "+", wide_b, wide_sum);
      end
    end

    $display("  %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
