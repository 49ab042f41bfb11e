// DDR3 x16 device on one channel's DFI: timing checks, storage and disturbance flips
module rhe_tb_dram
  import rhe_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic [63:0]  dfi_address,
  input  logic [11:0]  dfi_bank,
  input  logic [3:0]   dfi_cs_n,
  input  logic [3:0]   dfi_ras_n,
  input  logic [3:0]   dfi_cas_n,
  input  logic [3:0]   dfi_we_n,
  input  logic [3:0]   dfi_cke,
  input  logic [3:0]   dfi_odt,
  input  logic [3:0]   dfi_reset_n,
  input  logic [3:0]   dfi_wrdata_en,
  input  logic [127:0] dfi_wrdata,
  input  logic [15:0]  dfi_wrdata_mask,
  input  logic [3:0]   dfi_rddata_en,
  input  logic         dfi_init_start,
  output logic [127:0] dfi_rddata,
  output logic [3:0]   dfi_rddata_valid,
  output logic         dfi_init_complete
);

  localparam longint NEVER = -(64'sd1 << 40);


  // A row may stay open a little past OPEN_LIMIT while its last reads return.
  localparam longint OPEN_LIMIT_SLACK = 16;

  // A due REF waits for open rows to reach tRAS, tWR or tRTP and then tRP.
  localparam longint REFRESH_SLACK = 40;

  // RDs restart in the fifth cycle after the last discarded beat of a rewind is driven
  localparam longint RESTART_CYCLES = 5;

  // DDR3 waits after a mode register write and after a short and a long ZQ calibration, in nCK
  localparam longint T_MOD    = 12;
  localparam longint T_ZQCS   = 64;
  localparam longint T_ZQOPER = 256;

  logic [31:0] regs [0:127];

  // The bench sets the grade before the first command.
  int     grade = GRADE_1100;

  longint cycle = 0;
  int     errors = 0;
  int     round_trip = 6;
  int     phase = PHASE_IDLE;
  int     threshold = 1 << 20;
  bit     pattern_check = 1;
  bit     enabled = 0;

  // bank state, times in nCK
  bit         bank_open [8];
  int         open_row [8];
  longint     open_cycle [8];
  longint     act_time [8];
  longint     pre_time [8];
  longint     read_time [8];
  longint     write_time [8];
  longint     act_history [$];
  longint     ref_time = NEVER;
  longint     mrs_time = NEVER;
  longint     zq_time = NEVER;
  bit         zq_long = 0;

  // RAW_CMD writes not yet seen on the bus, oldest first: {ras_n, cas_n, we_n, bank, address}
  bit [21:0]  raw_queue [$];
  bit [7:0]   raw_open = '0;

  // A due REF may wait for a row that a raw ACT opened, and until this DFI cycle for the wait
  // that a raw command asks for.
  longint     hold_release = NEVER;

  // The channel may still send one REF that fell due just before REFRESH was written 0.
  longint     refresh_stop = NEVER;
  bit         refresh_stop_ref = 0;

  // data and disturbance
  logic [127:0] memory [bit [28:0]];
  int           act_rows [bit [18:0]];
  int           victim_count [bit [18:0]];
  bit           victim_flipped [bit [18:0]];
  bit           victim_whole_row [bit [18:0]];
  bit [35:0]    flip_list [$];

  // read phase bookkeeping for the reopened flag
  int read_open_index [bit [18:0]];
  int read_last_open [bit [28:0]];

  bit [3:0] phase_used;

  // pending write beats and read returns, by DFI cycle
  bit [28:0]    write_due [longint];
  logic [127:0] read_due [longint];
  bit [28:0]    read_key_due [longint];

  // Restarts after the reads have drained. A beat returned before the last one and read again
  // later in the phase was discarded by a rewind, and then so was the last one.
  bit [28:0] drain_window [$];
  int        restart_watch [bit [28:0]];
  longint    restart_gap [$];
  longint    last_beat = NEVER;
  int        restarts_checked = 0;

  // statistics
  longint act_total = 0;
  longint ref_total = 0;
  longint mrs_total = 0;
  longint raw_total = 0;
  longint read_total = 0;
  longint write_total = 0;
  longint command_total = 0;
  longint write_run = 0;
  longint write_run_max = 0;
  longint last_write_cycle = NEVER;
  longint phase_first_read = -1;
  longint phase_last_read = -1;
  longint phase_reads = 0;
  longint phase_first_act = -1;
  longint phase_last_act = -1;
  longint phase_refs [$];
  longint refresh_base = 0;
  longint last_ref_cycle = NEVER;
  bit     refresh_late = 0;
  logic [31:0] last_mrs;

  initial begin
    for (int a = 0; a < 128; a++) begin
      regs[a] = reset_value(a);
    end
    for (int b = 0; b < 8; b++) begin
      bank_open[b] = 0;
      act_time[b] = NEVER;
      pre_time[b] = NEVER;
      read_time[b] = NEVER;
      write_time[b] = NEVER;
    end
    dfi_rddata = '0;
    dfi_rddata_valid = '0;
    dfi_init_complete = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0t ch%0d cycle %0d: %s", $realtime, CHANNEL, cycle, message);
  endfunction

  // bench controls
  function automatic void set_reg(int address, logic [31:0] value);
    if (address == REFRESH) begin
      if (regs[REFRESH][15:0] != 0 && value[15:0] == 0) begin
        refresh_stop = cycle;
        refresh_stop_ref = 1;
      end else if (value[15:0] != 0) begin
        refresh_stop_ref = 0;
      end
      refresh_base = cycle;
      refresh_late = 0;
    end
    regs[address] = value;
  endfunction

  function automatic void expect_raw(logic [2:0] code, int bank, logic [15:0] address);
    raw_queue.push_back({code, 3'(bank), address});
  endfunction

  function automatic int raw_left();
    return raw_queue.size();
  endfunction

  function automatic void clear_data();
    memory.delete();
    act_rows.delete();
    victim_count.delete();
    victim_flipped.delete();
    victim_whole_row.delete();
    flip_list.delete();
    read_open_index.delete();
    read_last_open.delete();
  endfunction

  function automatic void clear_acts();
    act_rows.delete();
  endfunction

  function automatic void program_flip(int bank, int row, int column, int bit_index);
    bit [18:0] key = {3'(bank), 16'(row)};
    flip_list.push_back({3'(bank), 16'(row), 10'(column), 7'(bit_index)});
    if (!victim_count.exists(key)) begin
      victim_count[key] = 0;
      victim_flipped[key] = 0;
    end
  endfunction

  function automatic void program_flip_row(int bank, int row);
    bit [18:0] key = {3'(bank), 16'(row)};
    victim_whole_row[key] = 1;
    if (!victim_count.exists(key)) begin
      victim_count[key] = 0;
      victim_flipped[key] = 0;
    end
  endfunction

  function automatic void begin_phase(int kind);
    phase = kind;
    phase_first_read = -1;
    phase_last_read = -1;
    phase_reads = 0;
    phase_first_act = -1;
    phase_last_act = -1;
    phase_refs.delete();
    write_run_max = 0;
    drain_window.delete();
    restart_watch.delete();
    restart_gap.delete();
    if (kind == PHASE_READ) begin
      read_open_index.delete();
      read_last_open.delete();
    end
  endfunction

  // REFs that fell between the first and the last ACT of a hammer phase without refresh_in_hammer
  function automatic void end_phase();
    if (phase == PHASE_HAMMER && !regs[REFRESH][16]) begin
      foreach (phase_refs[i]) begin
        if (phase_refs[i] > phase_first_act && phase_refs[i] < phase_last_act) begin
          fail($sformatf("REF at cycle %0d inside a hammer phase without refresh_in_hammer", phase_refs[i]));
        end
      end
    end
    phase = PHASE_IDLE;
    refresh_base = cycle;
    refresh_late = 0;
  endfunction

  function automatic int act_count(int bank, int row);
    bit [18:0] key = {3'(bank), 16'(row)};
    return act_rows.exists(key) ? act_rows[key] : 0;
  endfunction

  function automatic int rows_activated();
    return act_rows.num();
  endfunction

  function automatic bit reopened(int bank, int row, int column);
    bit [28:0] key = {3'(bank), 16'(row), 10'(column)};
    return read_last_open.exists(key) && read_last_open[key] > 0;
  endfunction

  function automatic bit any_open();
    for (int b = 0; b < 8; b++) begin
      if (bank_open[b]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // At DDR3-1333 each timing is also held to the device's own minimum, so that every command
  // that passes is legal for such a device in time, whatever the registers allow.
  function automatic longint at_least(logic [8:0] field, int minimum);
    return grade == GRADE_1333 && int'(field) < minimum ? longint'(minimum) : longint'(field);
  endfunction

  // timing fields
  function automatic longint t_rcd();  return at_least(9'(regs[TIMING0][5:0]), DDR3_1333_TRCD);   endfunction
  function automatic longint t_rp();   return at_least(9'(regs[TIMING0][13:8]), DDR3_1333_TRP);   endfunction
  function automatic longint t_ras();  return at_least(9'(regs[TIMING0][21:16]), DDR3_1333_TRAS); endfunction
  function automatic longint t_rc();   return at_least(9'(regs[TIMING0][29:24]), DDR3_1333_TRC);  endfunction
  function automatic longint t_rrd();  return at_least(9'(regs[TIMING1][5:0]), DDR3_1333_TRRD);   endfunction
  function automatic longint t_faw();  return at_least(9'(regs[TIMING1][13:8]), DDR3_1333_TFAW);  endfunction
  function automatic longint t_wr();   return at_least(9'(regs[TIMING1][21:16]), DDR3_1333_TWR);  endfunction
  function automatic longint t_rtp();  return at_least(9'(regs[TIMING1][29:24]), DDR3_1333_TRTP); endfunction
  function automatic longint t_rfc();  return at_least(regs[TIMING2][8:0], DDR3_1333_TRFC);       endfunction
  function automatic longint cwl();    return at_least(9'(regs[TIMING2][19:16]), DDR3_1333_CWL);  endfunction
  function automatic longint wrlat();  return longint'(regs[TIMING2][26:24]); endfunction
  function automatic longint t_refi(); return longint'(regs[REFRESH][15:0]);  endfunction
  function automatic int     bursts(); return int'(regs[GEOMETRY][22:16]) + 1; endfunction

  function automatic int physical(int row);
    return row_physical(regs, row);
  endfunction

  // disturbance of the programmed victims in the activated bank
  function automatic void disturb(int bank, int row);
    int  aggressor = physical(row);
    int  radius = regs[GEOMETRY][8] ? 2 : 1;
    foreach (victim_count[key]) begin
      int distance;
      if (int'(key[18:16]) != bank) begin
        continue;
      end
      distance = physical(int'(key[15:0])) - aggressor;
      if (distance < 0) begin
        distance = -distance;
      end
      if (distance == 0) begin
        victim_count[key] = 0;
      end else if (distance <= radius) begin
        victim_count[key]++;
        if (victim_count[key] >= threshold && !victim_flipped[key]) begin
          victim_flipped[key] = 1;
          apply_flips(key);
        end
      end
    end
  endfunction

  function automatic void apply_flips(bit [18:0] victim);
    if (victim_whole_row.exists(victim)) begin
      for (int burst = 0; burst < bursts(); burst++) begin
        bit [28:0] address = {victim, 10'(burst * 8)};
        memory[address] = (memory.exists(address) ? memory[address] : '0) ^ {128{1'b1}};
      end
    end
    foreach (flip_list[i]) begin
      if (flip_list[i][35:17] == victim) begin
        bit [28:0] address = {victim, flip_list[i][16:7]};
        logic [127:0] mask = 128'd1 << flip_list[i][6:0];
        memory[address] = (memory.exists(address) ? memory[address] : '0) ^ mask;
      end
    end
  endfunction

  function automatic longint zq_wait();
    return zq_long ? T_ZQOPER : T_ZQCS;
  endfunction

  // An ACT on phase p > 0 must have been held off phase p - 1 by a command there or a timing
  // rule. tRC counts as at least 12 nCK, as the channel takes it.
  function automatic bit act_could_be_earlier(longint earlier, int bank);
    longint rc = t_rc() < 12 ? 12 : t_rc();
    if (earlier - act_time[bank] < rc || earlier - pre_time[bank] < t_rp() || earlier - ref_time < t_rfc()) return 0;
    if (earlier - mrs_time < T_MOD || earlier - zq_time < zq_wait()) return 0;
    if (act_history.size() > 0 && earlier - act_history[$] < t_rrd()) return 0;
    if (act_history.size() >= 4 && earlier - act_history[$-3] < t_faw()) return 0;
    return 1;
  endfunction

  function automatic string describe(bit [21:0] command);
    logic [15:0] address = command[15:0];
    int bank = int'(command[18:16]);
    case (command[21:19])
      3'b011:  return $sformatf("ACT bank %0d row %h", bank, address);
      3'b010:  return address[10] ? "PRE all" : $sformatf("PRE bank %0d", bank);
      3'b101:  return $sformatf("RD bank %0d column %0d", bank, address[9:0]);
      3'b100:  return $sformatf("WR bank %0d column %0d", bank, address[9:0]);
      3'b001:  return $sformatf("REF address %h", address);
      3'b000:  return $sformatf("MRS bank %0d value %h", bank, address);
      3'b110:  return address[10] ? "ZQCL" : "ZQCS";
      default: return "NOP";
    endcase
  endfunction

  // A command equal to the oldest RAW_CMD write not yet seen is that raw command.
  function automatic bit take_raw(bit [21:0] command);
    if (raw_queue.size() == 0 || raw_queue[0] != command) return 0;
    void'(raw_queue.pop_front());
    raw_total++;
    return 1;
  endfunction

  // MRS, ZQ and NOP come only from RAW_CMD, once each and in the order written. One that matches
  // a later write shows the writes before it lost, and those are dropped so that each is reported once.
  function automatic void take_raw_only(bit [21:0] command);
    if (take_raw(command)) return;
    if (raw_queue.size() == 0) begin
      fail($sformatf("%s that the bench did not ask for", describe(command)));
      return;
    end
    fail($sformatf("%s where RAW_CMD %s came next", describe(command), describe(raw_queue[0])));
    foreach (raw_queue[i]) begin
      if (raw_queue[i] == command) begin
        repeat (i + 1) void'(raw_queue.pop_front());
        raw_total++;
        break;
      end
    end
  endfunction

  // No command but a NOP may fall inside tMOD, tZQCS, tZQoper or tRFC of an earlier command.
  function automatic void check_waits(string name, longint now);
    if (now - mrs_time < T_MOD) fail($sformatf("tMOD: %s %0d nCK after MRS", name, now - mrs_time));
    if (now - zq_time < zq_wait()) begin
      string wait_name = "tZQCS";
      string zq_name = "ZQCS";
      if (zq_long) begin
        wait_name = "tZQoper";
        zq_name = "ZQCL";
      end
      fail($sformatf("%s: %s %0d nCK after %s", wait_name, name, now - zq_time, zq_name));
    end
    if (now - ref_time < t_rfc()) fail($sformatf("tRFC: %s %0d nCK after REF", name, now - ref_time));
  endfunction

  // MRS, ZQ and REF need every bank precharged and tRP met.
  function automatic void check_idle(string name, longint now);
    if (any_open()) fail($sformatf("%s with a bank open", name));
    for (int b = 0; b < 8; b++) begin
      if (now - pre_time[b] < t_rp()) fail($sformatf("tRP: %s %0d nCK after PRE of bank %0d", name, now - pre_time[b], b));
    end
  endfunction

  function automatic void hold_until(longint now_release);
    longint release_cycle = (now_release + 3) / 4;
    if (release_cycle > hold_release) hold_release = release_cycle;
  endfunction

  // commands
  task automatic command_act(int p, longint now, int bank, int row, bit raw);
    if (p > 0 && !phase_used[p-1] && act_could_be_earlier(now - 1, bank)) begin
      fail($sformatf("ACT to bank %0d on phase %0d, where phase %0d was free and legal", bank, p, p - 1));
    end
    check_waits("ACT", now);
    if (bank_open[bank]) fail($sformatf("ACT to open bank %0d", bank));
    if (now - act_time[bank] < t_rc()) fail($sformatf("tRC: bank %0d ACT %0d nCK after ACT", bank, now - act_time[bank]));
    if (now - pre_time[bank] < t_rp()) fail($sformatf("tRP: bank %0d ACT %0d nCK after PRE", bank, now - pre_time[bank]));
    if (act_history.size() > 0 && now - act_history[$] < t_rrd()) begin
      fail($sformatf("tRRD: ACT %0d nCK after the previous ACT", now - act_history[$]));
    end
    if (act_history.size() >= 4 && now - act_history[$-3] < t_faw()) begin
      fail($sformatf("tFAW: fifth ACT %0d nCK after the fourth-last", now - act_history[$-3]));
    end
    act_history.push_back(now);
    if (act_history.size() > 4) begin
      void'(act_history.pop_front());
    end

    bank_open[bank] = 1;
    open_row[bank] = row;
    open_cycle[bank] = cycle;
    act_time[bank] = now;

    // A raw ACT disturbs its neighbors in the device, but the channel does not count it.
    if (raw) begin
      raw_open[bank] = 1;
      disturb(bank, row);
      return;
    end
    act_total++;
    if (phase_first_act < 0) phase_first_act = cycle;
    phase_last_act = cycle;
    act_rows[{3'(bank), 16'(row)}] = act_count(bank, row) + 1;
    if (phase == PHASE_READ) begin
      bit [18:0] key = {3'(bank), 16'(row)};
      read_open_index[key] = read_open_index.exists(key) ? read_open_index[key] + 1 : 0;
    end
    disturb(bank, row);
  endtask

  task automatic close_bank(longint now, int bank);
    if (!bank_open[bank]) return;
    if (now - act_time[bank] < t_ras()) fail($sformatf("tRAS: bank %0d PRE %0d nCK after ACT", bank, now - act_time[bank]));
    if (now - read_time[bank] < t_rtp()) fail($sformatf("tRTP: bank %0d PRE %0d nCK after RD", bank, now - read_time[bank]));
    if (now - write_time[bank] < cwl() + 4 + t_wr()) begin
      fail($sformatf("tWR: bank %0d PRE %0d nCK after WR", bank, now - write_time[bank]));
    end
    bank_open[bank] = 0;
    pre_time[bank] = now;
  endtask

  task automatic command_pre(longint now, int bank, logic [15:0] address, bit raw);
    check_waits("PRE", now);
    if (address[10]) begin
      for (int b = 0; b < 8; b++) close_bank(now, b);
    end else begin
      close_bank(now, bank);
    end
    if (!raw) return;
    if (address[10]) raw_open = '0;
    else raw_open[bank] = 0;
    hold_until(now + t_rp());
  endtask

  task automatic command_column(int p, longint now, int bank, logic [15:0] address, bit write);
    bit [28:0] key;
    int column = int'(address[9:0]);
    if (p != 0) fail($sformatf("%s on phase %0d", write ? "WR" : "RD", p));
    check_waits(write ? "WR" : "RD", now);
    if (!bank_open[bank]) begin
      fail($sformatf("%s to closed bank %0d", write ? "WR" : "RD", bank));
      return;
    end
    if (now - act_time[bank] < t_rcd()) fail($sformatf("tRCD: bank %0d column command %0d nCK after ACT", bank, now - act_time[bank]));
    if (address[10]) fail("column command with A10 set");
    if (column % 8 != 0) fail($sformatf("column %0d is not a burst start", column));
    if (column / 8 >= bursts()) fail($sformatf("column %0d is past the last burst", column));
    key = {3'(bank), 16'(open_row[bank]), 10'(column)};

    if (write) begin
      write_time[bank] = now;
      write_total++;
      if (write_due.exists(cycle + wrlat())) fail("two write beats due in one cycle");
      write_due[cycle + wrlat()] = key;
      write_run = (last_write_cycle == cycle - 1) ? write_run + 1 : 1;
      last_write_cycle = cycle;
      if (write_run > write_run_max) write_run_max = write_run;
    end else begin
      read_time[bank] = now;
      read_total++;
      phase_reads++;
      if (phase_first_read < 0) phase_first_read = cycle;
      phase_last_read = cycle;
      if (dfi_rddata_en !== 4'hF) fail("RD without dfi_rddata_en");
      // An RD sooner after the last beat was decided while beats were still in flight
      if (read_due.num() == 0 && cycle - last_beat >= RESTART_CYCLES) begin
        if (phase == PHASE_READ && act_time[bank] < last_beat * 4 && drain_window.size() > 1) begin
          for (int i = 0; i < drain_window.size() - 1; i++) restart_watch[drain_window[i]] = restart_gap.size();
          restart_gap.push_back(cycle - last_beat);
        end
        drain_window.delete();
      end
      if (restart_watch.exists(key)) begin
        int restart = restart_watch[key];
        restart_watch.delete(key);
        if (restart_gap[restart] >= 0) begin
          restarts_checked++;
          if (restart_gap[restart] != RESTART_CYCLES) begin
            fail($sformatf("RDs restarted %0d cycles after the last discarded beat, expected %0d",
                           restart_gap[restart], RESTART_CYCLES));
          end
          restart_gap[restart] = -1;
        end
      end
      read_key_due[cycle + round_trip - 1] = key;
      read_due[cycle + round_trip - 1] = memory.exists(key) ? memory[key] : '0;
      if (phase == PHASE_READ) begin
        read_last_open[key] = read_open_index[key[28:10]];
      end
    end
  endtask

  // The channel's own REF carries address 0. A due REF may wait for the hold of a raw command or
  // for a row that a raw ACT opened, and one may still come just after REFRESH is written 0.
  task automatic command_ref(int p, longint now, logic [15:0] address, bit raw);
    if (p != 0) fail($sformatf("REF on phase %0d", p));
    check_idle("REF", now);
    check_waits("REF", now);
    ref_time = now;
    if (raw) begin
      hold_until(now + t_rfc());
      return;
    end
    if (address != 0) fail($sformatf("REF with address %h that the bench did not ask for", address));
    if (t_refi() == 0) begin
      longint allowed = hold_release > refresh_stop ? hold_release : refresh_stop;
      if (!refresh_stop_ref || cycle > allowed + REFRESH_SLACK) fail("REF while REFRESH.tREFI is 0");
      refresh_stop_ref = 0;
    end
    ref_total++;
    last_ref_cycle = cycle;
    phase_refs.push_back(cycle);
    refresh_base = cycle;
    refresh_late = 0;
  endtask

  task automatic command_mrs(int p, longint now, int bank, logic [15:0] address);
    if (p != 0) fail($sformatf("MRS on phase %0d", p));
    take_raw_only({3'b000, 3'(bank), address});
    check_idle("MRS", now);
    check_waits("MRS", now);
    if (grade == GRADE_1333 && bank == 0 && ({address[6:4], address[2]} != 4'b1010 || address[11:9] != 3'b101)) begin
      fail($sformatf("MR0 %h sets no CL 9 and WR 10 for DDR3-1333", address));
    end
    if (grade == GRADE_1333 && bank == 2 && address[5:3] != 3'b010) begin
      fail($sformatf("MR2 %h sets no CWL 7 for DDR3-1333", address));
    end
    mrs_total++;
    last_mrs = {13'd0, 3'(bank), address};
    mrs_time = now;
    hold_until(now + T_MOD);
  endtask

  // ZQCL (A10 = 1) and ZQCS
  task automatic command_zq(int p, longint now, int bank, logic [15:0] address);
    string name = address[10] ? "ZQCL" : "ZQCS";
    if (p != 0) fail($sformatf("%s on phase %0d", name, p));
    take_raw_only({3'b110, 3'(bank), address});
    check_idle(name, now);
    check_waits(name, now);
    zq_time = now;
    zq_long = address[10];
    hold_until(now + zq_wait());
  endtask

  task automatic command_nop(int p, int bank, logic [15:0] address);
    if (p != 0) fail($sformatf("NOP on phase %0d", p));
    take_raw_only({3'b111, 3'(bank), address});
  endtask

  // The DFI outputs are flops, so the falling edge sees what the rising edge launched.
  always @(negedge clk) begin
    cycle++;
    if (enabled) begin
      sample();
    end else begin
      dfi_rddata_valid <= 4'h0;
    end
  end

  // command bus in phase order, then write data, open rows, refresh and read returns
  task automatic sample();
    int acts_this_cycle = 0;
    bit read_this_cycle = 0;
    phase_used = '0;

    for (int p = 0; p < 4; p++) begin
      longint now = cycle * 4 + p;
      int bank = int'(dfi_bank[3*p +: 3]);
      logic [15:0] address = dfi_address[16*p +: 16];
      logic [2:0] code = {dfi_ras_n[p], dfi_cas_n[p], dfi_we_n[p]};
      if (dfi_cs_n[p] !== 1'b0) begin
        continue;
      end
      phase_used[p] = 1;
      command_total++;
      if (dfi_cke !== 4'hF || dfi_reset_n !== 4'hF) fail("command while cke or reset_n is low");
      if ($isunknown({code, address, dfi_bank[3*p +: 3]})) begin
        fail($sformatf("unknown command, bank or address on phase %0d", p));
        continue;
      end
      case (code)
        3'b011: begin
          if (acts_this_cycle > 0) fail("two ACTs in one DFI cycle");
          acts_this_cycle++;
          command_act(p, now, bank, int'(address), take_raw({code, 3'(bank), address}));
        end
        3'b010: command_pre(now, bank, address, take_raw({code, 3'(bank), address}));
        3'b101: begin
          read_this_cycle = 1;
          command_column(p, now, bank, address, 0);
        end
        3'b100: command_column(p, now, bank, address, 1);
        3'b001: command_ref(p, now, address, take_raw({code, 3'(bank), address}));
        3'b000: command_mrs(p, now, bank, address);
        3'b110: command_zq(p, now, bank, address);
        default: command_nop(p, bank, address);
      endcase
    end

    if (dfi_rddata_en === 4'hF && !read_this_cycle) fail("dfi_rddata_en without RD");
    if (dfi_rddata_en !== 4'hF && dfi_rddata_en !== 4'h0) fail($sformatf("dfi_rddata_en is %b", dfi_rddata_en));

    // write beat of a WR issued wrlat cycles ago
    if (dfi_wrdata_en === 4'hF) begin
      if (!write_due.exists(cycle)) begin
        fail("write beat with no WR due");
      end else begin
        bit [28:0] key = write_due[cycle];
        logic [127:0] expected = pattern_beat(int'(regs[PATTERN][1:0]), regs[SEED], int'(key[25:10]), int'(key[9:0]));
        if (dfi_wrdata_mask !== '0) fail("dfi_wrdata_mask is not zero");
        if (pattern_check && dfi_wrdata !== expected) begin
          fail($sformatf("write data of bank %0d row %h column %0d is %h, pattern %h",
                         key[28:26], key[25:10], key[9:0], dfi_wrdata, expected));
        end
        memory[key] = dfi_wrdata;
        if (victim_flipped.exists(key[28:10])) victim_flipped[key[28:10]] = 0;
        write_due.delete(cycle);
      end
    end else begin
      if (dfi_wrdata_en !== 4'h0) fail($sformatf("dfi_wrdata_en is %b", dfi_wrdata_en));
      if (write_due.exists(cycle)) begin
        fail($sformatf("no write beat %0d cycles after its WR", wrlat()));
        write_due.delete(cycle);
      end
    end

    // open rows
    for (int b = 0; b < 8; b++) begin
      if (bank_open[b] && cycle - open_cycle[b] == tras_max_cycles(grade)) begin
        fail($sformatf("bank %0d open for 70 us", b));
      end
      if (bank_open[b] && phase == PHASE_READ && regs[OPEN_LIMIT][15:0] != 0
          && cycle - open_cycle[b] == longint'(regs[OPEN_LIMIT][15:0]) + OPEN_LIMIT_SLACK) begin
        fail($sformatf("bank %0d open past OPEN_LIMIT in the read phase", b));
      end
    end

    // refresh spacing, from the last REF or from the end of a raw command's hold, whichever is later
    if (t_refi() != 0 && !refresh_late && !(phase == PHASE_HAMMER && !regs[REFRESH][16]) && raw_open == 0
        && cycle - refresh_base > t_refi() + REFRESH_SLACK && cycle > hold_release + REFRESH_SLACK) begin
      fail($sformatf("no REF for %0d cycles with tREFI %0d", cycle - refresh_base, t_refi()));
      refresh_late = 1;
    end

    // read return
    if (read_due.exists(cycle)) begin
      dfi_rddata <= read_due[cycle];
      dfi_rddata_valid <= 4'hF;
      read_due.delete(cycle);
      drain_window.push_back(read_key_due[cycle]);
      read_key_due.delete(cycle);
      last_beat = cycle;
    end else begin
      dfi_rddata <= {$urandom, $urandom, $urandom, $urandom};
      dfi_rddata_valid <= 4'h0;
    end

    if (dfi_init_start === 1'b1) begin
      dfi_init_complete <= 1;
    end
  endtask

endmodule
