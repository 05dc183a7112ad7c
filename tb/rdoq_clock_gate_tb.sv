`timescale 1ns/1ps

module rdoq_clock_gate_tb;
  localparam int LANES = rdoq_pkg::LANES;
  localparam int BANKS = 8;                  // four in each crossbar copy
  localparam int QUIET_CYCLES = 8;           // no block held and no beat offered
  localparam int RESET_CYCLES = 16;          // after rst_n rises, with margin for the synchronizer
  localparam int RING_WINDOW = 16;           // ring_clk cycles from a take to the end of its operation

  rdoq_tb u_tb ();

  // GATE TABLE
  localparam int PER_LANE = 0, PER_BANK = 1, SINGLE = 2;
  localparam int ROWS = 18;
  localparam int ROW_SCAN = 4, ROW_BANK = 5, ROW_RESULT = 8;

  string row_name [ROWS] = '{
    "u_transpose.u_read_gate",
    "u_transpose.u_write_gate",
    "u_coefbuf.u_read_gate",
    "u_coefbuf.u_write_gate",
    "u_scan.u_access_gate",
    "u_bank[0-3].u_access_gate",
    "u_front.u_block_gate",
    "u_front.u_step_gate",
    "u_config.u_result_gate",
    "u_transform.u_row_pass.u_block_gate",
    "u_transform.u_row_pass.u_half_row_gate",
    "u_transform.u_row_pass.u_landed_gate",
    "u_transform.u_row_pass.u_skid_gate",
    "u_transform.u_quant.u_written_gate",
    "u_transform.u_quant.u_descriptor_gate",
    "u_context.u_walk_gate",
    "u_context.u_held_gate",
    "u_context.u_record_gate"
  };
  int row_scope [ROWS] = '{
    PER_LANE, PER_LANE, PER_LANE, PER_LANE, PER_LANE, PER_BANK, SINGLE, SINGLE, SINGLE,
    PER_LANE, PER_LANE, PER_LANE, PER_LANE, PER_LANE, PER_LANE, PER_LANE, PER_LANE, PER_LANE
  };

  int     found [ROWS] = '{default: 0};
  longint open_idle [ROWS] = '{default: 0};   // gate cycles
  int     latest_open [ROWS] = '{default: -1}; // ring_clk cycles after the take
  int     test_enable_low = 0;

  function automatic int expected(int row);
    case (row_scope[row])
      PER_LANE: return LANES;
      PER_BANK: return BANKS;
      default:  return 1;
    endcase
  endfunction

  // RING OPERATIONS
  // A frame to this node leaves with hop count 15, and with its done bit set
  // if the node took the operation. A ring reset may drop only operations
  // taken in the 16 ring_clk cycles before it, so an operation has ended
  // within 16 cycles of its take. Operations taken before or during a core
  // reset wait for its end, and a ring reset that begins inside the core
  // reset keeps them until it ends too, so their window is stretched while
  // rst_n is low and through such a ring reset.
  localparam int SCAN_WRITE = 0, SCAN_READ = 1, TABLE_WRITE = 2, TABLE_READ = 3, ANY_READ = 4;

  longint ring_cycle = 0;
  longint taken [5] = '{default: -1000};
  longint ring_taken = 0;
  logic   prev_out_valid = 1'b0;
  logic   ring_reset_held = 1'b0;  // both resets low, until the ring reset ends

  always @(negedge u_tb.ring_clk) begin
    ring_cycle++;
    if (u_tb.ring_out_valid === 1'b1 && prev_out_valid !== 1'b1
        && u_tb.ring_out_data[15:12] === 4'hF && u_tb.ring_out_data[11] === 1'b1) begin
      automatic logic       write = u_tb.ring_out_data[10];
      automatic logic [1:0] kind = u_tb.ring_out_data[9:8];
      ring_taken++;
      if (kind == 2'd1) taken[write ? SCAN_WRITE : SCAN_READ] = ring_cycle;
      if (kind >= 2'd2) taken[write ? TABLE_WRITE : TABLE_READ] = ring_cycle;
      if (!write) taken[ANY_READ] = ring_cycle;
    end
    if (u_tb.ring_rst_n !== 1'b1 && u_tb.rst_n !== 1'b1)
      ring_reset_held = 1'b1;
    else if (u_tb.ring_rst_n === 1'b1)
      ring_reset_held = 1'b0;
    if (u_tb.rst_n !== 1'b1 || ring_reset_held)
      foreach (taken[c])
        if (ring_cycle - taken[c] <= RING_WINDOW) taken[c] = ring_cycle;
    prev_out_valid = u_tb.ring_out_valid;
  end

  function automatic int since(int category);
    return int'(ring_cycle - taken[category]);
  endfunction

  // Cycles since the latest take that may open the gate, or -1 when none is
  // in progress. Ring writes go to every lane's scan table and to both bank
  // copies, ring reads to lane 0 and copy A only.
  function automatic int ring_age(int row, int lane, bit copy_b);
    int age = RING_WINDOW + 1;
    case (row)
      ROW_SCAN: begin
        age = since(SCAN_WRITE);
        if (lane == 0 && since(SCAN_READ) < age) age = since(SCAN_READ);
      end
      ROW_BANK: begin
        age = since(TABLE_WRITE);
        if (!copy_b && since(TABLE_READ) < age) age = since(TABLE_READ);
      end
      ROW_RESULT: age = since(ANY_READ);
      default: ;
    endcase
    return age <= RING_WINDOW ? age : -1;
  endfunction

  // IDLE CYCLES
  // The same strobe as the bench's monitor, in the clock's low phase, where a gate's latch passes
  // its enable.
  bit     engine_idle = 0;
  int     quiet = 0;
  longint idle_checked = 0;
  longint idle_ring = 0;
  event   gate_strobe;

  always @(u_tb.strobe) begin
    if (u_tb.rst_n === 1'b1 && u_tb.checking && u_tb.in_beat == 0 && !u_tb.res_valid
        && u_tb.expect_dec.size() == 0 && u_tb.expect_lvl.size() == 0 && u_tb.expect_coef.size() == 0)
      quiet++;
    else
      quiet = 0;
    engine_idle = quiet >= QUIET_CYCLES && u_tb.since_rise > RESET_CYCLES;
    if (engine_idle) begin
      idle_checked++;
      if (ring_age(ROW_SCAN, 0, 0) >= 0 || ring_age(ROW_BANK, 0, 0) >= 0 || ring_age(ROW_RESULT, 0, 0) >= 0)
        idle_ring++;
    end
    -> gate_strobe;
  end

  // TEST ENABLE
  // scan_en is held high for 20 ps before the first clock edge, where it
  // moves no register, and every gate must then see its test enable high.
  event test_strobe;

  initial begin
    #0.01;
    force u_tb.dut.scan_en = 1'b1;
    #0.01;
    -> test_strobe;
    #0.01;
    release u_tb.dut.scan_en;
  end

  // GATES FOUND
  initial begin
    int total;
    #1;
    total = 0;
    foreach (found[row]) begin
      $display("clock gate %s: %0d found, %0d expected", row_name[row], found[row], expected(row));
      if (found[row] != expected(row))
        u_tb.fail($sformatf("%0d clock gates %s found, %0d expected", found[row], row_name[row], expected(row)));
      total += found[row];
    end
    if (test_enable_low != 0)
      u_tb.fail($sformatf("%0d of %0d clock gates did not follow scan_en on their test enable", test_enable_low, total));
  end

  // SUMMARY
  // The bench's verdict comes first, and the make target reads past this line.
  final begin
    string counts, opened;
    longint closed_rows;
    counts = "";
    opened = "";
    closed_rows = 0;
    foreach (found[row]) begin
      counts = {counts, $sformatf(" %0d", found[row])};
      if (row == ROW_SCAN || row == ROW_BANK || row == ROW_RESULT) begin
        opened = {opened, $sformatf(" %s %0d", row_name[row], open_idle[row])};
        if (latest_open[row] >= 0) opened = {opened, $sformatf(" (up to %0d ring cycles after a take)", latest_open[row])};
        opened = {opened, ","};
      end else
        closed_rows += open_idle[row];
    end
    $display("clock gates: found per row%s; %0d idle cycles checked, %0d within a ring operation; gate cycles open while idle:%s other rows %0d; %0d ring operations taken",
             counts, idle_checked, idle_ring, opened, closed_rows, ring_taken);
    if (idle_checked == 0) begin
      $display("BENCH FAIL: no idle cycle in which to check the clock gates");
      $error("clock gates unchecked");
    end
  end

endmodule

// CLOCK GATE CHECK
// Bound into the kit's clock-gate cell, like the kernel gate check, and
// matched to the gate table by the instance path of its rdoq_clock_gate.
module rdoq_clock_gate_check (
  input logic enable,
  input logic test_enable
);

  localparam string TOP = "rdoq_clock_gate_tb.u_tb.dut.";
  localparam string CELL = ".u_icg.u_clock_gate_check";

  string gate;
  int    row = -1;
  int    lane = -1;
  bit    copy_b = 0;
  bit    may_open = 0;

  function automatic bit starts_with(string text, string part);
    return text.len() >= part.len() && text.substr(0, part.len() - 1) == part;
  endfunction

  function automatic bit ends_with(string text, string part);
    return text.len() >= part.len() && text.substr(text.len() - part.len(), text.len() - 1) == part;
  endfunction

  // Lane paths start with gen_lane[N].u_lane, bank paths with u_xbar_a or u_xbar_b.
  function automatic void match(string path);
    int close;
    string rest;
    for (int r = 0; r < rdoq_clock_gate_tb.ROWS; r++) begin
      string name = rdoq_clock_gate_tb.row_name[r];
      case (rdoq_clock_gate_tb.row_scope[r])
        rdoq_clock_gate_tb.PER_LANE: begin
          if (!starts_with(path, "gen_lane[")) continue;
          close = 9;
          while (close < path.len() && path[close] != "]") close++;
          rest = path.substr(close + 1, path.len() - 1);
          if (rest != {".u_lane.", name}) continue;
          lane = path.substr(9, close - 1).atoi();
        end
        rdoq_clock_gate_tb.PER_BANK: begin
          if (!starts_with(path, "u_xbar_a.u_bank") && !starts_with(path, "u_xbar_b.u_bank")) continue;
          if (path[15] < "0" || path[15] > "3" || path.substr(16, path.len() - 1) != ".u_access_gate") continue;
          copy_b = path[7] == "b";
        end
        default:
          if (path != name) continue;
      endcase
      row = r;
      return;
    end
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (starts_with(path, TOP) && ends_with(path, CELL)) begin
      gate = path.substr(0, path.len() - CELL.len() - 1);
      match(gate.substr(TOP.len(), gate.len() - 1));
    end
    if (row >= 0) begin
      rdoq_clock_gate_tb.found[row]++;
      may_open = row == rdoq_clock_gate_tb.ROW_SCAN || row == rdoq_clock_gate_tb.ROW_BANK
                 || row == rdoq_clock_gate_tb.ROW_RESULT;
    end
  end

  always @(rdoq_clock_gate_tb.test_strobe)
    if (row >= 0 && test_enable !== 1'b1) rdoq_clock_gate_tb.test_enable_low++;

  always @(rdoq_clock_gate_tb.gate_strobe) begin
    if (row >= 0 && rdoq_clock_gate_tb.engine_idle && test_enable === 1'b0 && enable !== 1'b0) begin
      automatic int age = rdoq_clock_gate_tb.ring_age(row, lane, copy_b);
      rdoq_clock_gate_tb.open_idle[row]++;
      if (!may_open)
        rdoq_clock_gate_tb.u_tb.fail($sformatf("clock gate %s enabled while the engine is idle (enable %b)", gate, enable));
      else if (enable !== 1'b1 || age < 0)
        rdoq_clock_gate_tb.u_tb.fail($sformatf("clock gate %s enabled while the engine is idle and no ring operation that uses it is in progress (enable %b)",
                                               gate, enable));
      else if (age > rdoq_clock_gate_tb.latest_open[row])
        rdoq_clock_gate_tb.latest_open[row] = age;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R rdoq_clock_gate_check u_clock_gate_check (
  .enable      (ENA),
  .test_enable (SE)
);
