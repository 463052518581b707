package aou_tb_faults;

  // macros whose read data bit is stuck at one, by hierarchical instance name
  string stuck_instances[$];
  int stuck_bit = 0;

  // raised after every change of the list, so that models look it up again
  int unsigned generation = 0;

  // a netlist names a flattened macro by one escaped identifier, which the
  // gate-level simulation flattens again with a further u_ in front, so the
  // backslash, the closing space and that prefix are dropped before comparing
  function automatic bit is_stuck(string instance_name);
    string plain;
    plain = "";
    for (int index = 0; index < instance_name.len(); index++) begin
      if (instance_name[index] != "\\" && instance_name[index] != " ") begin
        if (plain.len() > 0 && plain[plain.len() - 1] == "." && instance_name.substr(index, index + 3) == "u_u_") begin
          index += 2;
        end
        plain = {plain, instance_name.substr(index, index)};
      end
    end
    foreach (stuck_instances[entry]) begin
      if (stuck_instances[entry] == plain) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
