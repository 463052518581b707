package aou_tb_faults;

  // macros whose read data bit is stuck at one, by hierarchical instance name
  string stuck_instances[$];
  int stuck_bit = 0;

  // raised after every change of the list, so that models look it up again
  int unsigned generation = 0;

endpackage
