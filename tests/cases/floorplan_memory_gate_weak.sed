# gives one record memory's clock gate the weaker ICGx2 and moves another's 20 um into the channel
s/^\( *- u_cpl_store\.g_macro\\\[0\\\]\.u_sram\.u_clk_gate\.u_icg\) ICGx4_ASAP7_75t_R /\1 ICGx2_ASAP7_75t_R /
/^ *- u_cpl_store\.g_macro\\\[1\\\]\.u_sram\.u_clk_gate\.u_icg /s/( \([0-9]*\) \([0-9]*\) )/( 75512 \2 )/
