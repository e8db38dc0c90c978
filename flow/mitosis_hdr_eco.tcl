# Release 1.3's change on release 1.2's routed top: the spares that gate each
# SRAM's clock enable with the inverted scan_en

# inverted scan_en, one spare inverter a cluster, fed from a nearby leaf of
# the scan_en tree (cluster, inverter, leaf net)
set eco_inverters {
    hub   spare_input_side_inv_0   scan_enable_spine_0_4_leaf_43_net
    north spare_output_stage_inv_0 scan_enable_spine_0_7_leaf_47_net
}

# Each bank's enable is ANDed with the inverted scan_en by an AO22 (A1 and
# A2, with B1 and B2 left on its group's tie) or by a NAND2 whose output
# feeds inverters in parallel, which drive the long wire back to the bank.
# The south banks (alternates 2 and 3) have no spare nearer than the hub.
set eco_gates {
    u_linebuf_ref.bank[0]   north {spare_output_stage_mux_38}
    u_linebuf_ref.bank[1]   north {spare_output_stage_mux_40}
    u_linebuf_ref.bank[2]   north {spare_output_stage_mux_33}
    u_linebuf_ref.bank[3]   north {spare_output_stage_mux_39}
    u_linebuf_alt1.bank[0]  north {spare_output_stage_nand2_46 spare_output_stage_inv_44 spare_output_stage_inv_39 spare_output_stage_inv_37 spare_output_stage_inv_38}
    u_linebuf_alt1.bank[1]  north {spare_output_stage_nand2_55 spare_output_stage_inv_54 spare_output_stage_inv_53 spare_output_stage_inv_52 spare_output_stage_inv_42}
    u_linebuf_alt1.bank[2]  north {spare_output_stage_nand2_42 spare_output_stage_inv_16 spare_output_stage_inv_18 spare_output_stage_inv_40 spare_output_stage_inv_55}
    u_linebuf_alt1.bank[3]  north {spare_output_stage_nand2_44 spare_output_stage_inv_36 spare_output_stage_inv_45 spare_output_stage_inv_46 spare_output_stage_inv_14}
    u_linebuf_alt1.bank[4]  north {spare_output_stage_nand2_54 spare_output_stage_inv_41 spare_output_stage_inv_17 spare_output_stage_inv_43 spare_output_stage_inv_19}
    u_linebuf_alt1.bank[5]  north {spare_output_stage_nand2_52 spare_output_stage_inv_5 spare_output_stage_inv_4 spare_output_stage_inv_3 spare_output_stage_inv_1}
    u_linebuf_alt2.bank[0]  hub   {spare_input_side_nand2_46 spare_input_side_inv_39 spare_input_side_inv_38 spare_input_side_inv_47 spare_input_side_inv_37}
    u_linebuf_alt2.bank[1]  hub   {spare_input_side_nand2_47 spare_input_side_inv_45 spare_input_side_inv_36 spare_input_side_inv_46 spare_input_side_inv_44}
    u_linebuf_alt2.bank[2]  hub   {spare_input_side_nand2_39 spare_input_side_inv_35 spare_input_side_inv_10 spare_input_side_inv_22 spare_input_side_inv_33}
    u_linebuf_alt2.bank[3]  hub   {spare_input_side_nand2_38 spare_input_side_inv_21 spare_input_side_inv_6 spare_input_side_inv_8 spare_input_side_inv_5}
    u_linebuf_alt2.bank[4]  hub   {spare_input_side_nand2_37 spare_input_side_inv_7 spare_input_side_inv_32 spare_input_side_inv_11 spare_input_side_inv_4}
    u_linebuf_alt2.bank[5]  hub   {spare_input_side_nand2_44 spare_input_side_inv_23 spare_input_side_inv_34 spare_input_side_inv_42 spare_input_side_inv_25}
    u_linebuf_alt3.bank[0]  hub   {spare_input_side_nand2_26 spare_input_side_inv_27 spare_input_side_inv_26 spare_input_side_inv_58 spare_input_side_inv_57}
    u_linebuf_alt3.bank[1]  hub   {spare_input_side_nand2_24 spare_input_side_inv_54 spare_input_side_inv_52 spare_input_side_inv_59 spare_input_side_inv_24}
    u_linebuf_alt3.bank[2]  hub   {spare_input_side_nand2_27 spare_input_side_inv_17 spare_input_side_inv_55 spare_input_side_inv_16 spare_input_side_inv_53}
    u_linebuf_alt3.bank[3]  hub   {spare_input_side_nand2_45 spare_input_side_inv_19 spare_input_side_inv_20 spare_input_side_inv_56 spare_input_side_inv_18}
    u_linebuf_alt3.bank[4]  hub   {spare_input_side_nand2_59 spare_input_side_inv_3 spare_input_side_inv_51 spare_input_side_inv_15 spare_input_side_inv_14}
    u_linebuf_alt3.bank[5]  hub   {spare_input_side_nand2_25 spare_input_side_inv_50 spare_input_side_inv_1 spare_input_side_inv_13 spare_input_side_inv_49}
}

