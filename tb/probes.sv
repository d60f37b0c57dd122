package probe_pkg;
  bit stuck_cell_armed = 0;
  bit l1i_clock_watch = 0;
  int l1i_clock_edges = 0;
  int stuck_cell_probes = 0;
  int l1i_clock_probes = 0;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction
endpackage

// stuck-at-0 cell in L1I way 0, only while the macro is on its BIST port
module stuck_cell_probe (
  input wire A_CLK,
  input wire A_BIST_EN
);
  import probe_pkg::*;

  localparam int ROW = 8'h5A;
  localparam int COLUMN = 17;

  bit selected = 0;

  initial begin
    selected = path_has($sformatf("%m"), "u_l1i") && path_has($sformatf("%m"), "u_way0");
    if (selected) stuck_cell_probes++;
  end

  // The March writes on the rising edge, so clearing the cell on the falling edge leaves
  // the next read of the row with a 0 in this column.
  always @(negedge A_CLK)
    if (selected && stuck_cell_armed && A_BIST_EN) i_SRAM_1P_behavioral_bm_bist.memory[ROW][COLUMN] = 1'b0;
endmodule

// rising edges passed by the L1I root clock gate while the bench watches
module clock_gate_probe (
  input wire GCLK
);
  import probe_pkg::*;

  bit selected = 0;

  initial begin
    selected = path_has($sformatf("%m"), "u_gate_l1i");
    if (selected) l1i_clock_probes++;
  end

  always @(posedge GCLK)
    if (selected && l1i_clock_watch) l1i_clock_edges++;
endmodule

// The probes are bound to kit cells by cell name and pick their instance by path, so they
// find the same cells in the RTL and in the flattened netlists, whose instance names keep
// the RTL hierarchy.
bind RM_IHPSG13_1P_256x48_c2_bm_bist stuck_cell_probe u_stuck_cell (.A_CLK(A_CLK), .A_BIST_EN(A_BIST_EN));
bind sg13g2_slgcp_1 clock_gate_probe u_clock_probe (.GCLK(GCLK));
