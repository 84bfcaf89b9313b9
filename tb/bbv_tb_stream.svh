// Link streams, the writes tied to them, and the veto monitor

typedef struct {
  int          line;
  logic [15:0] veto;
  logic [63:0] summary;
  bit          optional;
  bit          joint;
  int          alt_first;
  int          alt_count;
} expect_t;

typedef struct {
  logic [11:0] address;
  logic [31:0] data;
  bit          mid;
} write_t;

expect_t     expected[$];
logic [15:0] alt_veto[$];
logic [63:0] alt_summary[$];
longint      line_cycle[$];
write_t      write_queue[$];
int          e_done = 0;
int          writes_queued = 0;
int          writes_done = 0;
int          mid_done = 0;
bit          stream_running = 0;
bit          driver_done = 0;
bit          writer_done = 0;
bit          reader_done = 0;
bit          go_flag = 0;
bit          core_reset_seen = 0;
int          idle_inserted = 0;

longint      latency_worst = 0;
int          latency_count = 0;
longint      veto_first_cycle = 0;
longint      veto_last_cycle = 0;
int          veto_count = 0;
int          race_old = 0;
int          race_new = 0;
int          race_first = 0;
int          race_later = 0;
int          last_outcome = 0;
string       outcomes = "";

// Veto monitor. An entry with alternatives has outcomes 0 (the first) to alt_count, and a
// joint entry must take the outcome of the entry with alternatives before it.
function automatic int entry_outcome(expect_t entry, logic [15:0] veto, logic [63:0] summary);
  if (veto === entry.veto && summary === entry.summary) return 0;
  for (int i = 0; i < entry.alt_count; i++) begin
    if (veto === alt_veto[entry.alt_first + i] && summary === alt_summary[entry.alt_first + i]) return i + 1;
  end
  return -1;
endfunction

function automatic void take_veto(logic [15:0] veto, logic [63:0] summary);
  expect_t entry;
  longint  latency = 0;
  int      outcome = 0;
  if (veto_count == 0) veto_first_cycle = cycle;
  veto_last_cycle = cycle;
  veto_count++;
  while (expected.size() > 0) begin
    entry = expected.pop_front();
    e_done++;
    outcome = entry_outcome(entry, veto, summary);
    if (outcome >= 0) begin
      if (entry.alt_count > 0 && entry.joint && outcome != last_outcome)
        fail($sformatf("veto word %04x takes outcome %0d of a race, the map before it %0d (map ending at line %0d)",
                       veto, outcome, last_outcome, entry.line));
      if (entry.alt_count > 0 && !entry.joint) begin
        if (outcome == 0) race_first++;
        else race_later++;
        outcomes = {outcomes, $sformatf("%0d", outcome)};
      end
      if (entry.alt_count > 0) last_outcome = outcome;
      latency = cycle - line_cycle[entry.line];
      latency_count++;
      if (latency > latency_worst) latency_worst = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles for the map ending at line %0d", latency, entry.line));
      return;
    end
    if (!entry.optional) begin
      fail($sformatf("veto word %04x summary %016x, expected %04x %016x (map ending at line %0d)",
                     veto, summary, entry.veto, entry.summary, entry.line));
      return;
    end
  end
  fail($sformatf("veto word %04x summary %016x with none expected", veto, summary));
endfunction

// Outputs are sampled in the middle of the cycle
always @(negedge clk) begin
  if (checking && rst_n && veto_valid) begin
    if (!run_possible) fail("veto word while RUN is clear");
    take_veto(veto_word, summary_data);
  end
end

// Link pins
// Link inputs change a quarter period after the clk edge
task automatic link_edge();
  @(posedge clk);
  #(period_ns / 4.0);
endtask

task automatic drive_idle();
  link_valid = '0;
  link_start = '0;
  for (int k = 0; k < 4; k++) link_data[k] = $urandom;
endtask

task automatic drive_line(item_t item);
  link_valid = item.a[3:0];
  link_start = item.a[7:4];
  for (int k = 0; k < 4; k++) link_data[k] = item.word[k];
  line_cycle.push_back(cycle);
endtask

// Maps that RUN ignores, sent while a held map waits for GO. Each has a drop and a start
// inside it, which set no LINK_STATUS bit while the receivers are idle.
task automatic fill_until_go();
  while (!go_flag) begin
    for (int w = 0; w < 72; w++) begin
      link_edge();
      link_valid = w == 40 ? '0 : '1;
      link_start = w == 0 || w == 56 ? '1 : '0;
      for (int k = 0; k < 4; k++) link_data[k] = $urandom;
    end
  end
  go_flag = 0;
  repeat (4) begin
    link_edge();
    drive_idle();
  end
endtask

task automatic queue_write(logic [11:0] address, logic [31:0] data, bit mid);
  write_queue.push_back('{address, data, mid});
  writes_queued++;
endtask

function automatic bit is_staged(logic [11:0] address);
  return address inside {[12'h003 : 12'h006], [12'h008 : 12'h00F]};
endfunction

// Staged settings for the next map may go during this one; other writes wait for the
// vetoes of the maps before them, as the model applies them between maps.
task automatic queue_pre_writes(int first, int last, bit staged, bit other);
  for (int i = first; i < last; i++) begin
    if (items[i].kind != "P") continue;
    if (is_staged(items[i].a[11:0]) ? staged : other) queue_write(items[i].a[11:0], items[i].word[0], 0);
  end
endtask

function automatic bit has_other_writes(int first, int last);
  for (int i = first; i < last; i++) begin
    if (items[i].kind == "P" && !is_staged(items[i].a[11:0])) return 1;
  end
  return 0;
endfunction

task automatic await_earlier_vetoes();
  int waited = 0;
  while (expected.size() > 0 && expected[0].line < line_cycle.size() && waited < 100) begin
    link_edge();
    drive_idle();
    waited++;
  end
endtask

task automatic core_reset_pulse(int cycles);
  fork
    begin
      #(period_ns / 4.0);
      rst_n = 1'b0;
      run_possible = 0;
      repeat (cycles) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      core_reset_seen = 1;
    end
  join_none
endtask

// Map blocks are the items from an M to the next M or to the expectations
task automatic drive_stream(int first);
  int blocks[$];
  int ends[$];
  int i = 0;
  int b = 0;
  int lines = 0;
  int trigger = 0;
  int line_in_block = 0;

  i = first + 1;
  while (items[i].kind != "T") begin
    if (items[i].kind == "M") begin
      if (blocks.size() > 0) ends.push_back(i);
      blocks.push_back(i);
    end else if (!(items[i].kind inside {"P", "X", "Z", "D"}) && blocks.size() > ends.size()) begin
      ends.push_back(i);
    end
    i++;
  end
  if (blocks.size() > ends.size()) ends.push_back(i);

  for (b = 0; b < blocks.size(); b++) begin
    if (items[blocks[b]].b != 0) begin
      fill_until_go();
      queue_pre_writes(blocks[b] + 1, ends[b], 1, 1);
    end else if (b == 0) begin
      queue_pre_writes(blocks[b] + 1, ends[b], 1, 1);
    end else if (has_other_writes(blocks[b] + 1, ends[b])) begin
      await_earlier_vetoes();
      queue_pre_writes(blocks[b] + 1, ends[b], 0, 1);
    end
    while (writes_done < writes_queued) begin
      link_edge();
      drive_idle();
      idle_inserted++;
    end
    repeat (items[blocks[b]].a) begin
      link_edge();
      drive_idle();
    end

    // writes for the next map go after this map's t+3 and after its own writes
    lines = 0;
    trigger = 4;
    for (i = blocks[b] + 1; i < ends[b]; i++) begin
      if (items[i].kind == "D") lines++;
      if (items[i].kind == "X" && items[i].a + 1 > trigger) trigger = items[i].a + 1;
    end
    line_in_block = 0;
    for (i = blocks[b] + 1; i < ends[b]; i++) begin
      if (items[i].kind != "D") continue;
      link_edge();
      for (int j = blocks[b] + 1; j < ends[b]; j++) begin
        if (items[j].kind == "Z" && items[j].a == line_in_block) core_reset_pulse(items[j].b);
        if (items[j].kind == "X" && items[j].a == line_in_block) queue_write(items[j].b[11:0], items[j].word[0], 1);
      end
      if (line_in_block == trigger && b + 1 < blocks.size() && items[blocks[b + 1]].b == 0)
        queue_pre_writes(blocks[b + 1] + 1, ends[b + 1], 1, 0);
      drive_line(items[i]);
      line_in_block++;
    end
    if (trigger >= lines && b + 1 < blocks.size() && items[blocks[b + 1]].b == 0) begin
      link_edge();
      drive_idle();
      queue_pre_writes(blocks[b + 1] + 1, ends[b + 1], 1, 0);
    end
  end
  link_edge();
  drive_idle();
  driver_done = 1;
endtask

task automatic write_stream_registers();
  write_t request;
  forever begin
    wait (write_queue.size() > 0 || driver_done);
    if (write_queue.size() == 0) break;
    request = write_queue.pop_front();
    write_register(request.address, request.data, 3000);
    writes_done++;
    if (request.mid) mid_done++;
  end
  writer_done = 1;
endtask

// A stream line driven to the link pins no later than a cycle
function automatic bit line_driven(int line, longint at);
  return line >= 0 && line < line_cycle.size() && line_cycle[line] <= at;
endfunction

// Snapshot reads during the stream. R reads a record once the vetoes show that it is
// written, and before the last word of the map that overwrites it (line b) is at the pins.
// Q takes word 0 of a record after line a while the logger may overwrite it, and the
// other words once the overwriting map is wholly logged.
task automatic read_stream_records(int first);
  logic [31:0] words [4];
  int          i = 0;
  bit          early = 0;
  bit          old_record = 0;
  bit          new_record = 0;
  i = first + 1;
  while (items[i].kind != "T") begin
    if (items[i].kind == "R") begin
      // the index goes first, so that word 0 follows the vetoes by one access
      write_register(SNAP_INDEX, items[i].c);
      wait (e_done >= items[i].a);
      if (line_driven(items[i].b, cycle))
        fail($sformatf("the read of record %0d started after the logger came round to it", items[i].c));
      lock_port();
      access(0, SNAP_WORD0, 0, words[0]);
      if (line_driven(items[i].b, ack_cycle))
        fail($sformatf("record %0d was read after the logger came round to it", items[i].c));
      for (int w = 1; w < 4; w++) access(0, SNAP_WORD0 + w, 0, words[w]);
      unlock_port();
      for (int w = 0; w < 4; w++) begin
        if (words[w] !== items[i].word[w])
          fail($sformatf("record %0d word %0d reads %08x during logging, expected %08x", items[i].c, w,
                         words[w], items[i].word[w]));
      end
    end else if (items[i].kind == "Q") begin
      write_register(SNAP_INDEX, items[i].c);
      if (line_cycle.size() > items[i].a)
        fail($sformatf("the race read of record %0d started late", items[i].c));
      wait (line_cycle.size() > items[i].a);
      read_register(SNAP_WORD0, words[0]);
      // acknowledged before the overwriting map has ended, so taken before it was logged
      early = !line_driven(items[i].b, ack_cycle - 1);
      wait (e_done >= items[i].d);
      lock_port();
      for (int w = 1; w < 4; w++) access(0, SNAP_WORD0 + w, 0, words[w]);
      unlock_port();
      old_record = 1;
      new_record = 1;
      for (int w = 0; w < 4; w++) begin
        if (words[w] !== items[i].word[w]) old_record = 0;
        if (words[w] !== items[i].word[4 + w]) new_record = 0;
      end
      if (old_record) race_old++;
      if (new_record) race_new++;
      if (!old_record && !new_record)
        fail($sformatf("record %0d reads %08x %08x %08x %08x, neither the old nor the new record",
                       items[i].c, words[0], words[1], words[2], words[3]));
      else if (early && !old_record)
        fail($sformatf("record %0d reads the new record, taken before the map that overwrites it had ended",
                       items[i].c));
    end
    i++;
  end
  reader_done = 1;
endtask

task automatic start_stream(int identity);
  int     first = 0;
  int     i = 0;
  expect_t entry;
  if (stream_running) fail("a stream started while another runs");
  if (identity >= stream_first.size()) begin
    fail($sformatf("no stream %0d in the case", identity));
    return;
  end
  first = stream_first[identity];
  if (expected.size() > 0) fail("expectations left from an earlier stream");
  expected.delete();
  alt_veto.delete();
  alt_summary.delete();
  line_cycle.delete();
  write_queue.delete();
  e_done = 0;
  writes_queued = 0;
  writes_done = 0;
  mid_done = 0;
  driver_done = 0;
  writer_done = 0;
  reader_done = 0;
  go_flag = 0;
  idle_inserted = 0;
  last_outcome = 0;
  outcomes = "";
  i = first + 1;
  while (items[i].kind != "T") begin
    if (items[i].kind == "E") begin
      entry = '{items[i].a, items[i].b[15:0], items[i].summary, items[i].c[0], items[i].c[1], alt_veto.size(),
                0};
      expected.push_back(entry);
    end else if (items[i].kind == "A") begin
      alt_veto.push_back(items[i].b[15:0]);
      alt_summary.push_back(items[i].summary);
      expected[expected.size() - 1].alt_count++;
    end
    i++;
  end
  stream_running = 1;
  fork
    drive_stream(first);
    write_stream_registers();
    read_stream_records(first);
  join_none
endtask

task automatic wait_stream();
  int waited = 0;
  bit pending = 0;
  wait (driver_done && writer_done && reader_done);
  forever begin
    pending = 0;
    foreach (expected[i]) if (!expected[i].optional) pending = 1;
    if (!pending || waited > 400) break;
    @(posedge clk);
    waited++;
  end
  repeat (40) @(posedge clk);
  foreach (expected[i]) begin
    if (!expected[i].optional)
      fail($sformatf("no veto word for the map ending at line %0d (expected %04x)", expected[i].line,
                     expected[i].veto));
  end
  expected.delete();
  if (idle_inserted > 0) $display("%0d ns stream waited %0d cycles for register writes", $time, idle_inserted);
  if (outcomes.len() > 0) $display("%0d ns outcomes of the races in the stream: %s", $time, outcomes);
  stream_running = 0;
endtask
