// Case file contents

typedef struct {
  string         op;
  string         name;
  int            count;
  logic [63:0]   value [12];
} command_t;

typedef struct {
  byte           kind;
  int            a;
  int            b;
  int            c;
  int            d;
  logic [7:0][31:0] word;
  logic [63:0]   summary;
} item_t;

typedef struct {
  string         group;
  int            sector;
  int            entry;
  logic [31:0]   value;
} lookup_t;

command_t commands[$];
item_t    items[$];
lookup_t  lookups[$];
int       stream_first[$];

function automatic void split(string line, ref string tokens[$]);
  string token = "";
  tokens.delete();
  for (int i = 0; i < line.len(); i++) begin
    if (line[i] == " " || line[i] == "\n" || line[i] == "\t" || line[i] == "\r") begin
      if (token.len() > 0) tokens.push_back(token);
      token = "";
    end else begin
      token = {token, string'(line[i])};
    end
  end
  if (token.len() > 0) tokens.push_back(token);
endfunction

function automatic int item_fields(string op);
  case (op)
    "S", "T": return 1;
    "M", "P", "Z", "A": return 2;
    "X": return 3;
    "E": return 4;
    "D": return 5;
    "R": return 7;
    "Q": return 12;
    default: return -2;
  endcase
endfunction

function automatic bit read_case(string path);
  int          file;
  string       line;
  string       op;
  command_t    command;
  item_t       item;
  lookup_t     entry;
  bit          in_streams = 0;
  int          count;
  int          number = 0;
  logic [63:0] v [12];
  string       tokens[$];
  int          first_value;

  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open %s", path));
    return 0;
  end
  while ($fgets(line, file)) begin
    number++;
    if (line.len() < 2 || line[0] == "#") continue;
    void'($sscanf(line, "%s", op));
    foreach (v[i]) v[i] = '0;
    item = '{kind: 0, a: 0, b: 0, c: 0, d: 0, word: '0, summary: '0};
    count = -1;

    if (op == "N") begin
      count = $sscanf(line, "N %d", v[0]);
      if (int'(v[0]) != n_clusters) fail($sformatf("%s is for N = %0d", path, v[0]));
    end else if (op == "L") begin
      count = $sscanf(line, "L %s %d %h %h", entry.group, entry.sector, entry.entry, entry.value);
      if (count == 4) lookups.push_back(entry);
    end else if (op == "END") begin
      in_streams = 1;
      count = 1;
    end else if (!in_streams) begin
      split(line, tokens);
      command.op = op;
      command.name = "";
      first_value = 1;
      if (op == "LOAD" || op == "TASK" || op == "FAULT") begin
        command.name = tokens.size() > 1 ? tokens[1] : "";
        first_value = 2;
      end
      count = tokens.size() - first_value;
      if (count < 0 || count > 12) count = -1;
      for (int t = first_value; t < tokens.size() && t - first_value < 12; t++) begin
        if (op == "STREAM" || op == "WAITX" || op == "IDLE" || op == "FAULT")
          void'($sscanf(tokens[t], "%d", v[t - first_value]));
        else
          void'($sscanf(tokens[t], "%h", v[t - first_value]));
      end
      command.count = count;
      command.value = v;
      commands.push_back(command);
    end else begin
      item.kind = op[0];
      case (op)
        "S": begin
          count = $sscanf(line, "S %d", item.a);
          stream_first.push_back(items.size());
        end
        "M": count = $sscanf(line, "M %d %d", item.a, item.b);
        "P": count = $sscanf(line, "P %h %h", item.a, item.word[0]);
        "X": count = $sscanf(line, "X %d %h %h", item.a, item.b, item.word[0]);
        "Z": count = $sscanf(line, "Z %d %d", item.a, item.b);
        "D": count = $sscanf(line, "D %h %h %h %h %h", item.a, item.word[0], item.word[1], item.word[2],
                             item.word[3]);
        "E": count = $sscanf(line, "E %d %h %h %d", item.a, item.b, item.summary, item.c);
        "A": count = $sscanf(line, "A %h %h", item.b, item.summary);
        "R": count = $sscanf(line, "R %d %d %h %h %h %h %h", item.a, item.b, item.c, item.word[0],
                             item.word[1], item.word[2], item.word[3]);
        "Q": count = $sscanf(line, "Q %d %d %d %h %h %h %h %h %h %h %h %h", item.a, item.b, item.d, item.c,
                             item.word[0], item.word[1], item.word[2], item.word[3], item.word[4],
                             item.word[5], item.word[6], item.word[7]);
        "T": count = 1;
        default: count = -1;
      endcase
      if (count != item_fields(op)) count = -1;
      items.push_back(item);
    end
    if (count < 0) begin
      fail($sformatf("%s line %0d is not understood: %s", path, number, line));
      $fclose(file);
      return 0;
    end
  end
  $fclose(file);
  $display("case %s: %0d commands, %0d stream items, %0d lookup entries", path, commands.size(),
           items.size(), lookups.size());
  return 1;
endfunction
