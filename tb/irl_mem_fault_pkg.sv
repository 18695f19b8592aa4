// Retry memory fault hook
package irl_mem_fault_pkg;

  bit enable = 1'b0;
  int unsigned target = 0;
  int unsigned address = 5;
  int unsigned bit_index = 17;

  // Next free model id, claimed by each model at time 0
  int unsigned next_id = 0;

endpackage
