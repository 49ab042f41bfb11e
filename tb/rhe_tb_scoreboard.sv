// Flip-record scoreboard: every expected record arrives exactly once, in bit order within its row
module rhe_tb_scoreboard;

  int errors = 0;
  int expected_left = 0;
  int received = 0;
  int unexpected = 0;
  int received_per_channel [4] = '{0, 0, 0, 0};

  // Records are keyed without the reopened flag, which the device model decides.
  int          expected [bit [63:0]];
  longint      last_position [bit [20:0]];

  // After a host reset the records that sat in the result buffer are lost.
  bit lenient = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0t scoreboard: %s", $realtime, message);
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("ch%0d bank %0d row %h column %0d bit %0d expected %0d exposure %0d flags %b",
                     record[63:62], record[61:59], record[58:43], record[42:33], record[32:26],
                     record[25], record[24:5], record[4:0]);
  endfunction

  function automatic void add(logic [63:0] record);
    bit [63:0] key = record & ~64'h2;
    expected[key] = expected.exists(key) ? expected[key] + 1 : 1;
    expected_left++;
  endfunction

  function automatic void new_phase();
    last_position.delete();
  endfunction

  task automatic receive(logic [63:0] record, bit reopened);
    bit [63:0] key = record & ~64'h2;
    bit [20:0] row = {record[63:59], record[58:43]};
    longint position = longint'(record[42:33]) * 128 + longint'(record[32:26]);
    received++;
    received_per_channel[record[63:62]]++;

    if (!expected.exists(key) || expected[key] == 0) begin
      unexpected++;
      fail($sformatf("unexpected or repeated record %h (%s)", record, describe(record)));
      return;
    end
    expected[key]--;
    expected_left--;
    if (record[1] !== reopened) begin
      fail($sformatf("record %h has reopened flag %0d, the device saw %0d (%s)", record, record[1], reopened,
                     describe(record)));
    end
    if (last_position.exists(row) && position <= last_position[row]) begin
      fail($sformatf("record %h out of bit order in its row (%s)", record, describe(record)));
    end
    last_position[row] = position;
  endtask

  task automatic report_missing(int limit = 8);
    int shown = 0;
    foreach (expected[key]) begin
      if (expected[key] > 0 && shown < limit) begin
        $display("  missing: %h (%s)", key, describe(key));
        shown++;
      end
    end
  endtask

  task automatic check_complete(string where);
    if (expected_left != 0 && !lenient) begin
      fail($sformatf("%s: %0d expected records never arrived", where, expected_left));
      report_missing();
    end
    expected.delete();
    expected_left = 0;
  endtask

endmodule
