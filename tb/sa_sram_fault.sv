// Bound into every RM_IHPSG13_1P_256x48_c2_bm_bist: flips bits of one stored activation word on request
module sa_sram_fault;
  import sa_fault_pkg::*;

  string path;
  int    bank;
  int    macro;
  int    seen;

  initial begin
    path = $sformatf("%m");
    bank = -1;
    macro = -1;
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 4; m++) begin
        if (find(path, $sformatf("u_act_b%0d_m%0d.", b, m)) >= 0) begin
          bank = b;
          macro = m;
        end
      end
    end
    seen = 0;
    forever begin
      wait (flip_requests != seen);
      seen = flip_requests;
      if (bank == flip_bank && macro == flip_macro) begin
        RM_IHPSG13_1P_256x48_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.memory[flip_address] ^= flip_mask;
        flips_done++;
      end
    end
  end

endmodule
