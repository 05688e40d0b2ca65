// SRAM bus idle check, from configuration to each bank's first access

  // pad enables, 1 = pad released
  logic [71:0] idle_dq_off [2];
  logic [1:0]  idle_control_off [2];

`ifdef NETLIST
  // one line per pad, found in the netlist by tests/top/run
  `include "sram_idle_pads.svh"
`else
  for (genvar i = 0; i < 72; i++) begin : g_idle_pad
    assign idle_dq_off[0][i] = dut.u_sram.g_bank[0].g_pins_a.u_pins.g_dq[i].u_buffer.T;
    assign idle_dq_off[1][i] = dut.u_sram.g_bank[1].g_pins_b.u_pins.g_dq[i].u_buffer.T;
  end
  assign idle_control_off[0] = 2'b00;
  assign idle_control_off[1] = 2'b00;
`endif

  // First access of a bank: the first time its CE# pin is seen low. Every
  // other event is recorded at its first sighting and must not come earlier.
  real        idle_first_access [2] = '{-1.0, -1.0};
  real        idle_first_we     [2] = '{-1.0, -1.0};
  real        idle_first_dq     [2] = '{-1.0, -1.0};
  real        idle_first_float  [2] = '{-1.0, -1.0};
  int         idle_dq_bit       [2];
  int         idle_cycles       [2];
  logic       idle_we_n_at      [2];
  logic [20:0] idle_address_at  [2];
  int         idle_decided = 0;
  bit         idle_started = 0;

  function automatic int lowest_zero(input logic [71:0] bits);
    for (int i = 0; i < 72; i++) if (bits[i] !== 1'b1) return i;
    return -1;
  endfunction

  function automatic void idle_sample(input int bank, input logic ce_n, input logic we_n);
    if (idle_first_access[bank] >= 0.0) return;
    if (idle_first_we[bank] < 0.0 && we_n !== 1'b1) idle_first_we[bank] = $realtime;
    if (idle_first_float[bank] < 0.0 && idle_control_off[bank] !== 2'b00) idle_first_float[bank] = $realtime;
    if (idle_first_dq[bank] < 0.0 && idle_dq_off[bank] !== '1) begin
      idle_first_dq[bank] = $realtime;
      idle_dq_bit[bank] = lowest_zero(idle_dq_off[bank]);
    end
    if (ce_n !== 1'b1) begin
      idle_first_access[bank] = $realtime;
      fork idle_decode(bank); join_none
    end
  endfunction

  // Read the command of the first access 1 ns after its clock edge, inside
  // the cycle and after every pin of that edge has settled.
  task automatic idle_decode(input int bank);
    #1;
    idle_we_n_at[bank]    = bank == 0 ? sa_we_n : sb_we_n;
    idle_address_at[bank] = bank == 0 ? sa_a : sb_a;
    idle_decided++;
    if (idle_decided == 2) idle_report();
  endtask

  // Sample once after every cell has taken its initial value at time 0,
  // then at every change of a pin or pad enable.
  initial begin
    #0;
    idle_started = 1;
    begin
      string name;
      if ($value$plusargs("plant=%s", name) && name == "enable_init") idle_plant();
    end
    forever begin
      idle_sample(0, sa_ce_n, sa_we_n);
      idle_sample(1, sb_ce_n, sb_we_n);
      if (idle_first_access[0] >= 0.0 && idle_first_access[1] >= 0.0) break;
      @(sa_ce_n, sa_we_n, sb_ce_n, sb_we_n, idle_dq_off[0], idle_dq_off[1],
        idle_control_off[0], idle_control_off[1]);
    end
  end

  always @(posedge sa_clk[0]) if (idle_started && idle_first_access[0] < 0.0) idle_cycles[0]++;
  always @(posedge sb_clk[0]) if (idle_started && idle_first_access[1] < 0.0) idle_cycles[1]++;

  // plant: start one DQ enable output stage flop of bank B at 0 instead of 1
  task automatic idle_plant();
`ifdef NETLIST
    `SRAM_IDLE_PLANT_FLOP = 1'b0;
`else
    dut.u_sram.g_bank[1].g_pins_b.u_pins.tristate_stage[0] = 1'b0;
`endif
    note("plant: DQ enable stage flop 0 of bank B starts at 0");
  endtask

  function automatic string idle_fault(input int bank);
    string name, fault;
    real   first;
    name  = bank == 0 ? "A" : "B";
    first = idle_first_access[bank];
    fault = "";
    if (first == 0.0)
      fault = $sformatf("bank %s CE# low at configuration", name);
    else if (idle_first_dq[bank] >= 0.0 && idle_first_dq[bank] < first)
      fault = $sformatf("bank %s DQ %0d driven at %0.3f ns", name, idle_dq_bit[bank], idle_first_dq[bank]);
    else if (idle_first_we[bank] >= 0.0 && idle_first_we[bank] < first)
      fault = $sformatf("bank %s WE# low at %0.3f ns", name, idle_first_we[bank]);
    else if (idle_first_float[bank] >= 0.0 && idle_first_float[bank] < first)
      fault = $sformatf("bank %s CE# or WE# pad released at %0.3f ns", name, idle_first_float[bank]);
    return fault;
  endfunction

  function automatic string idle_access(input int bank);
    return $sformatf("bank %s first CE# low at %0.3f ns after %0d clocks, %s address %06x",
                     bank == 0 ? "A" : "B", idle_first_access[bank], idle_cycles[bank],
                     idle_we_n_at[bank] === 1'b0 ? "write" : "read", idle_address_at[bank]);
  endfunction

  function automatic void idle_report();
    string faults;
    faults = "";
    for (int bank = 0; bank < 2; bank++) begin
      string fault;
      fault = idle_fault(bank);
      if (fault != "") faults = {faults, faults == "" ? "" : ", ", fault};
    end
    check("SRAM bus idle from configuration to the first access", faults == "",
          faults == "" ? {idle_access(0), ", ", idle_access(1), ", CE# and WE# high and 144 DQ pads released until then"}
                       : {faults, " (", idle_access(0), ", ", idle_access(1), ")"});
    check("first SRAM access of each bank is the training write",
          idle_we_n_at[0] === 1'b0 && idle_we_n_at[1] === 1'b0 && idle_address_at[0] == 0 && idle_address_at[1] == 0,
          $sformatf("bank A %s, bank B %s", idle_we_n_at[0] === 1'b0 ? "write" : "read",
                    idle_we_n_at[1] === 1'b0 ? "write" : "read"));
  endfunction

  // a bank with no access by the end of the run fails the check
  function automatic void idle_final();
    if (idle_decided == 2) return;
    check("SRAM bus idle from configuration to the first access", 0,
          $sformatf("no access seen in bank%s%s", idle_first_access[0] < 0.0 ? " A" : "",
                    idle_first_access[1] < 0.0 ? " B" : ""));
  endfunction
