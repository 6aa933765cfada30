/^ *[A-Za-z0-9_]* \\\(u_reset_mmu\.[a-z_]*\|mmu_rst_n\)\$_DFF_PN0_ *($/,/);/s/\.RESETN(rst_mmu_n)/.RESETN(1'b1)/
