// Stuck-at read faults and rule checks, set by the bench and read by its SRAM models
package bbv_tb_faults;

  typedef struct {
    string instance_glob;
    int    port;
    int    address;
    int    bit_index;
    bit    value;
  } fault_t;

  // port 0 is port A or the single port, 1 is port B, 2 is every port; address -1 is every address
  fault_t faults[$];
  int     fault_matches[$];
  int     version = 0;

  // set by the bench once reset has acted
  bit     checks_on = 0;
  int     violations = 0;

  // set by the bench from a core reset until the first clock edge after it ends
  bit     reset_window = 0;

  function automatic void clear();
    faults.delete();
    fault_matches.delete();
    version++;
  endfunction

  function automatic void add(string instance_glob, int port, int address, int bit_index, bit value);
    faults.push_back('{instance_glob, port, address, bit_index, value});
    fault_matches.push_back(0);
    version++;
  endfunction

  // glob with '*' only
  function automatic bit glob_match(string pattern, string text);
    int p = 0;
    int t = 0;
    int star = -1;
    int mark = 0;
    while (t < text.len()) begin
      if (p < pattern.len() && pattern[p] == "*") begin
        star = p;
        mark = t;
        p++;
      end else if (p < pattern.len() && pattern[p] == text[t]) begin
        p++;
        t++;
      end else if (star >= 0) begin
        p = star + 1;
        mark++;
        t = mark;
      end else begin
        return 0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*") p++;
    return p == pattern.len();
  endfunction

  // Counted here and failed by the bench at the end of the run
  function automatic void violation(string where, string rule);
    violations++;
    if (violations <= 10) $display("%0d ns ERROR %s: %s", $time, where, rule);
  endfunction

endpackage
