// Record of unknown control outputs

int unknown_cycles[string];
int first_unknown[string];
int cycle = 0;

always @(posedge core_clk) cycle <= cycle + 1;

function automatic void check(string name, bit unknown);
  if (!unknown_cycles.exists(name)) begin
    unknown_cycles[name] = 0;
  end
  if (unknown) begin
    if (unknown_cycles[name] == 0) begin
      first_unknown[name] = cycle;
    end
    unknown_cycles[name]++;
  end
endfunction

// print one line for each output: the script counts them
function automatic void report();
  foreach (unknown_cycles[name]) begin
    if (unknown_cycles[name] == 0) begin
      $display("xstate: pass %s", name);
    end
    else begin
      $display("xstate: FAIL %s unknown in %0d cycles, first at cycle %0d after release", name,
               unknown_cycles[name], first_unknown[name]);
    end
  end
endfunction
