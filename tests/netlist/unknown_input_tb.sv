`timescale 1ns / 100fs

module unknown_input_tb;

  `include "slice_harness.svh"
  `include "chain_cells.svh"

  localparam logic [2:0] WS_INTEST_SCAN = 3'b010;
  localparam logic [2:0] WP_INTEST = 3'b011;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam int MARGIN = 64;
  localparam int SHOWN = 8;

  // chain cells in scan order, input boundary cells marked, with the inversion from wpi and from wsi to QN
  int cell_chain [CELLS];
  int cell_position [CELLS];
  bit cell_allowed [CELLS];
  bit cell_parallel_inverted [CELLS];
  bit cell_serial_inverted [CELLS];
  string cell_name [CELLS];
  string cell_pins [CELLS];
  int chain_start [CHAINS];

  // loads from the netlist, each with the QN of every chain cell and the cells that it should leave unknown
  string load_instruction_name [$];
  string load_values [$];
  int load_first [$];
  int load_count [$];
  int load_targets [$];

  // the value each cell unloaded
  logic unloaded [CELLS];

  logic scan_clock = 1'b0;

  task automatic read_cells();
    string file;
    int list;
    int allowed;
    int parallel;
    int serial;
    string instruction;
    string values;
    int count;
    int target;
    if (!$value$plusargs("cells=%s", file)) begin
      $fatal(1, "no +cells list");
    end
    list = $fopen(file, "r");
    if (list == 0) begin
      $fatal(1, "cannot open %s", file);
    end
    for (int index = 0; index < CELLS; index++) begin
      if ($fscanf(list, "%d %d %d %d %d %s %s", cell_chain[index], cell_position[index], allowed, parallel, serial,
                  cell_name[index], cell_pins[index]) != 7) begin
        $fatal(1, "%s ends at cell %0d of %0d", file, index, CELLS);
      end
      cell_allowed[index] = 1'(allowed);
      cell_parallel_inverted[index] = 1'(parallel);
      cell_serial_inverted[index] = 1'(serial);
      if (cell_position[index] == 0) begin
        chain_start[cell_chain[index]] = index;
      end
    end
    $fclose(list);

    if (!$value$plusargs("loads=%s", file)) begin
      $fatal(1, "no +loads list");
    end
    list = $fopen(file, "r");
    if (list == 0) begin
      $fatal(1, "cannot open %s", file);
    end
    while ($fscanf(list, "%s %s %d", instruction, values, count) == 3) begin
      if (values.len() != CELLS) begin
        $fatal(1, "%s: a load of %0d cells, expected %0d", file, values.len(), CELLS);
      end
      load_instruction_name.push_back(instruction);
      load_values.push_back(values);
      load_first.push_back(load_targets.size());
      load_count.push_back(count);
      for (int index = 0; index < count; index++) begin
        if ($fscanf(list, "%d", target) != 1 || target < 0 || target >= CELLS) begin
          $fatal(1, "%s: load %0d has a bad cell index", file, load_values.size());
        end
        load_targets.push_back(target);
      end
    end
    if (!$feof(list)) begin
      $fatal(1, "%s: unreadable line after load %0d", file, load_values.size());
    end
    $fclose(list);
  endtask

  // the loads of one instruction, in file order
  function automatic void loads_of(string instruction, ref int loads [$]);
    loads.delete();
    foreach (load_instruction_name[load]) begin
      if (load_instruction_name[load] == instruction) begin
        loads.push_back(load);
      end
    end
    if (loads.size() == 0) begin
      $fatal(1, "no load for %s", instruction);
    end
  endfunction

  // the bit that leaves a cell's QN at its value in the load
  function automatic logic load_bit(int load, int index, bit serial);
    logic value = (load_values[load][index] == "1");
    return value ^ (serial ? cell_serial_inverted[index] : cell_parallel_inverted[index]);
  endfunction

  // every chain cell must hold its value of the load before the capture
  task automatic check_load(string name, int load);
    int wrong = 0;
    sample_stored();
    for (int index = 0; index < CELLS; index++) begin
      if (stored[index] !== (load_values[load][index] == "1")) begin
        wrong++;
        if (wrong <= SHOWN) begin
          $display("%s: %s holds %b before the capture, the load gives %c", name, cell_name[index], stored[index],
                   load_values[load][index]);
        end
      end
    end
    if (wrong > 0) begin
      error($sformatf("%s: %0d chain cells do not hold their load", name, wrong));
    end
  endtask

  // every functional input unknown; clocks, resets and the test ports stay known
  task automatic unknown_inputs();
    ing_data = 'x;
    ing_valid = 1'bx;
    ing_sop = 1'bx;
    ing_eop = 1'bx;
    ing_bytes = 'x;
    ing_dir = 1'bx;
    ing_len = 'x;
    ing_port = 'x;
    ing_bd = 'x;
    ing_dest = 'x;
    egr_ready = 1'bx;
    rep_ready = 1'bx;
    mtr_rsp_valid = 1'bx;
    mtr_rsp_color = 'x;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    selectwir = 1'b0;
    shiftwr = 1'b0;
    capturewr = 1'b0;
    updatewr = 1'b0;
    wsi = 1'b0;
    wpi = '0;
    wpc_shift = 1'b0;
  endtask

  // X outside the input boundary cells fails; the ready cells capture their pins at every edge, so they must
  // unload X, which shows that the capture took place
  task automatic check_unknowns(string name, int load);
    int unknown = 0;
    int missed = 0;
    int inputs = 0;
    int outside = 0;
    int observe = 0;
    int observe_unknown = 0;
    int pins [string];
    for (int index = 0; index < CELLS; index++) begin
      if (cell_allowed[index] && (cell_pins[index] == "egr_ready" || cell_pins[index] == "rep_ready")) begin
        observe++;
        observe_unknown += $isunknown(unloaded[index]);
      end
      if (!$isunknown(unloaded[index])) begin
        continue;
      end
      unknown++;
      if (cell_allowed[index]) begin
        inputs++;
        continue;
      end
      outside++;
      if (outside <= SHOWN) begin
        $display("%s: chain %0d position %0d %s unloaded %b, input pins in its fan-in: %s", name, cell_chain[index],
                 cell_position[index], cell_name[index], unloaded[index], cell_pins[index]);
      end
      if (!pins.exists(cell_pins[index])) begin
        pins[cell_pins[index]] = 0;
      end
      pins[cell_pins[index]]++;
    end
    $display("%s: %0d of %0d chain cells unloaded X, %0d input boundary cells and %0d others", name, unknown, CELLS,
             inputs, outside);
    foreach (pins[list]) begin
      $display("%s: %0d cells with X have input pins %s in their fan-in", name, pins[list], list);
    end
    if (outside > 0) begin
      error($sformatf("%s: %0d chain cells outside the input boundary cells unloaded X", name, outside));
    end
    if (observe != 2 || observe_unknown != observe) begin
      error($sformatf("%s: %0d of %0d ready observe cells unloaded X, expected 2 of 2", name, observe_unknown,
                      observe));
    end

    // a cell that the netlist's evaluation left unknown and the simulation did not means the load missed its aim
    for (int target = load_first[load]; target < load_first[load] + load_count[load]; target++) begin
      if (!$isunknown(unloaded[load_targets[target]])) begin
        missed++;
        $display("%s: %s unloaded %b, the evaluation of the netlist gives X", name, cell_name[load_targets[target]],
                 unloaded[load_targets[target]]);
      end
    end
    if (missed > 0) begin
      error($sformatf("%s: %0d cells that the load should leave unknown unloaded a known value", name, missed));
    end
  endtask

  // one cycle of the scan clock on clk and pclk; wpo is read before the rising edge
  task automatic scan_cycle(input logic [15:0] data, output logic [15:0] out);
    out = wpo;
    wpi = data;
    #(SCAN_PERIOD / 2);
    scan_clock = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_clock = 1'b0;
  endtask

  // a parallel load of every chain, or random bits where load is negative; wpo before each edge is kept
  task automatic parallel_shift(int load, int longest, int cycles, ref logic [15:0] sent [], ref logic [15:0] seen []);
    logic [15:0] data;
    sent = new[cycles];
    seen = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      data = 16'($urandom);
      for (int chain = 0; chain < CHAINS && load >= 0; chain++) begin
        if (longest - 1 - cycle < CHAIN_LENGTHS[chain] && longest - 1 - cycle >= 0) begin
          data[chain] = load_bit(load, chain_start[chain] + longest - 1 - cycle, 1'b0);
        end
      end
      sent[cycle] = data;
      scan_cycle(data, seen[cycle]);
    end
  endtask

  task automatic parallel_test();
    int longest = 0;
    int loads [$];
    string name;
    logic [2:0] previous;
    logic [15:0] out;
    logic [15:0] sent [];
    logic [15:0] seen [];

    load_instruction(WP_INTEST, previous);
    loads_of("WP_INTEST", loads);
    foreach (CHAIN_LENGTHS[chain]) begin
      longest = (CHAIN_LENGTHS[chain] > longest) ? CHAIN_LENGTHS[chain] : longest;
    end

    // a tester drives one scan clock onto both clock pins, so they are forced together from here on
    clk_run = 1'b0;
    pclk_run = 1'b0;
    wait (clk === 1'b0 && pclk === 1'b0);
    force clk = scan_clock;
    force pclk = scan_clock;

    // first load
    wpc_shift = 1'b1;
    parallel_shift(loads[0], longest, longest, sent, seen);

    foreach (loads[number]) begin
      name = $sformatf("WP_INTEST load %0d of %0d", number + 1, loads.size());
      check_load(name, loads[number]);

      // one capture pulse on clk and pclk together
      wpc_shift = 1'b0;
      clear_macro_outputs();
      scan_cycle('0, out);
      $display("%s: chains loaded with %0d shifts, captured with one pulse on clk and pclk together", name, longest);

      // unload while the next load goes in; the first value out of a chain is its last cell
      wpc_shift = 1'b1;
      if (number + 1 < loads.size()) begin
        parallel_shift(loads[number + 1], longest, longest, sent, seen);
      end else begin
        parallel_shift(-1, longest, longest + MARGIN, sent, seen);
      end
      for (int index = 0; index < CELLS; index++) begin
        unloaded[index] = seen[CHAIN_LENGTHS[cell_chain[index]] - 1 - cell_position[index]][cell_chain[index]];
      end

      // past its length each chain must return what went in
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int cycle = CHAIN_LENGTHS[chain]; cycle < seen.size(); cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle-CHAIN_LENGTHS[chain]][chain] ^ CHAIN_INVERTED[chain])) begin
            error($sformatf("%s: chain %0d does not return its input after %0d cells", name, chain,
                            CHAIN_LENGTHS[chain]));
            break;
          end
        end
      end
      check_unknowns(name, loads[number]);
    end
    wpc_shift = 1'b0;

    release clk;
    release pclk;
  endtask

  // a serial load through all chains, or random bits where load is negative; wso before each edge is kept
  task automatic serial_shift(int load, int cycles, ref logic sent [], ref logic seen []);
    sent = new[cycles];
    seen = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = (load >= 0 && cycle < CELLS) ? load_bit(load, CELLS - 1 - cycle, 1'b1) : 1'($urandom);
      wrapper_step(1'b0, 1'b1, 1'b0, 1'b0, sent[cycle], seen[cycle]);
    end
  endtask

  task automatic serial_test();
    int loads [$];
    string name;
    logic [2:0] previous;
    logic out;
    logic sent [];
    logic seen [];

    load_instruction(WS_INTEST_SCAN, previous);
    loads_of("WS_INTEST_SCAN", loads);

    // first load
    serial_shift(loads[0], CELLS, sent, seen);

    foreach (loads[number]) begin
      name = $sformatf("WS_INTEST_SCAN load %0d of %0d", number + 1, loads.size());
      check_load(name, loads[number]);

      // capture
      clear_macro_outputs();
      wrapper_step(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, out);
      $display("%s: chains loaded with %0d shifts on wrck, captured with one capture edge", name, CELLS);

      // unload while the next load goes in; the chains are in order between wsi and wso
      if (number + 1 < loads.size()) begin
        serial_shift(loads[number + 1], CELLS, sent, seen);
      end else begin
        serial_shift(-1, CELLS + MARGIN, sent, seen);
      end
      for (int index = 0; index < CELLS; index++) begin
        unloaded[index] = seen[CELLS - 1 - (chain_start[cell_chain[index]] + cell_position[index])];
      end
      for (int cycle = CELLS; cycle < seen.size(); cycle++) begin
        if (seen[cycle] !== (sent[cycle-CELLS] ^ SERIAL_INVERTED)) begin
          error($sformatf("%s: wso does not return wsi after %0d cells", name, CELLS));
          break;
        end
      end
      check_unknowns(name, loads[number]);
    end
  endtask

  initial begin
    read_cells();
    unknown_inputs();
    reset_slice();
    repeat (20) @(posedge clk);

    parallel_test();
    serial_test();

    if (errors == 0) begin
      $display("unknown-input capture simulation PASS");
    end else begin
      $display("unknown-input capture simulation FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // each serial load takes CELLS wrck cycles, and the parallel loads far fewer
  initial begin
    wait (load_values.size() > 0);
    #(1ms + (load_values.size() + 2) * CELLS * WRCK_PERIOD);
    $display("unknown-input capture simulation FAIL: watchdog");
    $fatal(1);
  end

endmodule
