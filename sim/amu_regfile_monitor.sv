// Register file monitor

package amu_regfile_monitor;

  typedef struct {
    int        macro;
    bit [6:0]  row;
    bit [63:0] data;
    bit [63:0] mask;
  } regfile_write;

  // Time of the fabric clock's latest rising edge, set by the testbench just before the edge
  realtime clock_rise = -1.0;

  // Models enrolled at time 0, and what they saw
  string        paths [$];
  bit           watched [$];
  longint       clock_edges [$];
  regfile_write writes [$];
  string        faults [$];

  function automatic int enrol(string path);
    paths.push_back(path);
    watched.push_back(1'b0);
    clock_edges.push_back(0);
    return paths.size() - 1;
  endfunction

endpackage
