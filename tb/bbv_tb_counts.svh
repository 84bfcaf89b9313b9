// Counter clear sweeps

localparam logic [11:0] MAP_COUNT = 12'h010;
localparam logic [11:0] VETO_COUNT0 = 12'h011;
localparam logic [11:0] DROP_COUNT = 12'h015;
localparam logic [11:0] COUNT_CLEAR = 12'h016;

localparam int SWEEP_COUNTED = 0;
localparam int SWEEP_CLEARED = 1;
localparam int SWEEP_SPLIT = 2;

// Time after which clk and the host clock are back in the same phase, 0 if there is none
// within a few microseconds
function automatic longint common_period_ps();
  longint clk_ps = longint'(period_ns * 1000.0);
  longint host_ps = longint'(host_period_ns * 1000.0);
  for (longint k = 1; k <= 100; k++) begin
    if ((k * host_ps) % clk_ps == 0) return k * host_ps;
  end
  return 0;
endfunction

function automatic string signed_cycles(longint value);
  return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
endfunction

// Two maps played once per position. The register port is asynchronous, so each position
// starts at a host clock edge of the same phase against clk, and the clear raised a fixed
// number of host cycles after that edge lands in the same core cycle each time. The maps start
// one cycle earlier at each position instead. The second map's number is 0 when the clear came
// before the map took its number, and the one after the first map otherwise.
task automatic task_count_sweep(int identity, int positions, int delay, logic [15:0] map_counted,
                                logic [15:0] veto_counted, logic [15:0] drop_counted);
  int          first = 0;
  int          lines[$];
  int          entries[$];
  bit          malformed = 0;
  longint      period_ps = 0;
  realtime     origin = 0.0;
  logic [15:0] prior = '0;
  logic [31:0] map_value;
  logic [31:0] veto_value;
  logic [31:0] drop_value;
  longint      request = 0;
  longint      veto_cycle = 0;
  int          target = 0;
  int          waited = 0;
  int          result [$];
  int          number_taken [$];
  longint      offset [$];
  int          counted = 0;
  int          cleared = 0;
  int          first_cleared = -1;
  string       label;

  // Stream
  if (identity >= stream_first.size()) begin
    fail($sformatf("no stream %0d in the case", identity));
    return;
  end
  first = stream_first[identity];
  for (int i = first + 1; items[i].kind != "T"; i++) begin
    if (items[i].kind == "D") lines.push_back(i);
    else if (items[i].kind == "E") entries.push_back(i);
    else if (items[i].kind != "M" || items[i].a != 0 || items[i].b != 0) malformed = 1;
  end
  if (malformed || entries.size() != 2 || lines.size() != 2 * 72) begin
    fail($sformatf("stream %0d is not two maps for a counter clear sweep", identity));
    return;
  end
  if (stream_running || expected.size() > 0) begin
    fail("a counter clear sweep started while a stream runs");
    return;
  end
  period_ps = common_period_ps();
  if (period_ps == 0) begin
    fail($sformatf("clk of %0.3f ns and the host clock never return to one phase", period_ns));
    return;
  end
  alt_veto.delete();
  alt_summary.delete();

  write_register(COUNT_CLEAR, 1);
  @(posedge host_clk);
  origin = $realtime;

  for (int p = 0; p < positions; p++) begin
    int shift = positions - 1 - p;
    int outcome = SWEEP_SPLIT;

    // Anchor
    do @(posedge host_clk);
    while (longint'(($realtime - origin) * 1000.0) % period_ps != 0);

    // The first map takes the number after the position before, the second 0 or the next
    line_cycle.delete();
    expected.push_back('{line: items[entries[0]].a, veto: {prior[2:0], items[entries[0]].b[12:0]},
                         summary: items[entries[0]].summary, optional: 0, joint: 0, alt_first: 0,
                         alt_count: 0});
    expected.push_back('{line: items[entries[1]].a, veto: {3'd0, items[entries[1]].b[12:0]},
                         summary: items[entries[1]].summary, optional: 0, joint: 0,
                         alt_first: alt_veto.size(), alt_count: 1});
    alt_veto.push_back({3'(prior + 16'd1), items[entries[1]].b[12:0]});
    alt_summary.push_back(items[entries[1]].summary);
    target = e_done + 2;

    fork
      begin
        repeat (shift) link_edge();
        foreach (lines[i]) begin
          link_edge();
          drive_line(items[lines[i]]);
        end
        link_edge();
        drive_idle();
      end
      begin
        repeat (delay) @(posedge host_clk);
        write_register(COUNT_CLEAR, 1);
        request = req_seen_cycle;
      end
    join

    waited = 0;
    while (e_done < target && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (e_done < target) begin
      fail($sformatf("counter clear sweep position %0d: no veto word for the second map", p));
      expected.delete();
    end
    veto_cycle = veto_last_cycle;
    number_taken.push_back(last_outcome);
    offset.push_back(request - veto_cycle);

    // Counters, read once every count of the map is due
    repeat (8) @(posedge clk);
    read_register(MAP_COUNT, map_value);
    read_register(VETO_COUNT0, veto_value);
    read_register(DROP_COUNT, drop_value);
    if (map_value == map_counted && veto_value == veto_counted && drop_value == drop_counted) begin
      outcome = SWEEP_COUNTED;
      label = "counted";
    end else if (map_value == 0 && veto_value == 0 && drop_value == 0) begin
      outcome = SWEEP_CLEARED;
      label = "cleared";
    end else begin
      label = "split";
    end
    result.push_back(outcome);
    $display("%0d ns counter clear sweep of stream %0d, position %0d: request at veto_valid %s, map number %0d, MAP_COUNT %0d, VETO_COUNT0 %0d, DROP_COUNT %0d: %s",
             $time, identity, p, signed_cycles(offset[p]), number_taken[p] == 0 ? 0 : 3'(prior + 16'd1),
             map_value, veto_value, drop_value, label);
    if (outcome == SWEEP_SPLIT)
      fail($sformatf("a counter clear at position %0d of a sweep split the map's counts: MAP_COUNT %0d, VETO_COUNT0 %0d, DROP_COUNT %0d, expected %0d, %0d, %0d or all 0",
                     p, map_value, veto_value, drop_value, map_counted, veto_counted, drop_counted));
    if (outcome == SWEEP_COUNTED && number_taken[p] != 0)
      fail($sformatf("position %0d of a counter clear sweep counts the map, but its map number shows a clear after it",
                     p));
    prior = map_value[15:0];
  end
  if (expected.size() > 0) fail("vetoes of a counter clear sweep are missing");
  expected.delete();

  // The clear moves one cycle a position and crosses the counting cycles
  for (int p = 0; p < positions; p++) begin
    if (offset[p] != offset[0] + p)
      fail($sformatf("the request of counter clear sweep position %0d is at veto_valid %s, not %s", p,
                     signed_cycles(offset[p]), signed_cycles(offset[0] + p)));
    if (p > 0 && number_taken[p] < number_taken[p - 1])
      fail($sformatf("the map number of counter clear sweep position %0d shows an earlier clear than the position before",
                     p));
    if (result[p] == SWEEP_COUNTED && first_cleared >= 0)
      fail($sformatf("counter clear sweep position %0d counts the map after position %0d did not", p,
                     first_cleared));
    if (result[p] != SWEEP_COUNTED && first_cleared < 0) first_cleared = p;
    if (result[p] == SWEEP_COUNTED && first_cleared < 0) counted++;
    if (result[p] == SWEEP_CLEARED) cleared++;
  end
  if (counted < 3 || cleared < 6)
    fail($sformatf("a counter clear sweep counted the map at %0d positions and cleared it at %0d, too few to cross the counting cycles",
                   counted, cleared));
  else
    $display("%0d ns counter clear sweep of stream %0d: counted with requests up to veto_valid %s, not from %s",
             $time, identity, signed_cycles(offset[counted - 1]), signed_cycles(offset[counted]));
endtask
