// Bound into every sg13g2_slgcp_1: holds the gated clock of a tile column low while sa_fault_pkg says so
module sa_gate_fault;
  import sa_fault_pkg::*;

  string path;
  int    column;

  // The path names the tile (u_tile_rR_cC) and the gate (g_gate[G]) the same way in the
  // RTL and in a flattened netlist, so the physical column is 3 * C + G.
  initial begin
    path = $sformatf("%m");
    column = -1;
    if (find(path, "u_tile_r") >= 0 && digit_after(path, "_c") >= 0 && digit_after(path, "g_gate[") >= 0) begin
      column = 3 * digit_after(path, "_c") + digit_after(path, "g_gate[");
      gate_probes++;
    end
  end

  initial begin
    #0.1;
    forever begin
      wait (column >= 0 && columns_off[column]);
      force sg13g2_slgcp_1.GCLK = 1'b0;
      wait (!columns_off[column]);
      release sg13g2_slgcp_1.GCLK;
    end
  end

endmodule
