# ==========================================================================
# change.tcl : netlist change of the point-drop interrupt
# ==========================================================================
# Written by flow/eco/derive_change.py from the two syntheses and the
# released final netlist. Do not edit.

# modules
#   rast_axi_master      identical
#   rast_bcast_slice     identical
#   rast_binner          identical
#   rast_credit_slice    identical
#   rast_gather_column   identical
#   rast_gather_join     identical
#   rast_link            identical
#   rast_load_slice      identical
#   rast_perf            identical
#   rast_regfile         changed
#   rast_reset_stage     identical
#   rast_setup           same cells and connections, numbered in another order
#   rast_top             u_regs gains clk (clk); ev_dropped (ev_dropped)

# registers with a new next state
#   u_regs/irq_q$_SDFF_PN0_
#   u_regs/rdata_q\[2\]$_SDFFCE_PN0P_

# new registers
eco_flop {u_regs/drop_late_q$_DFF_P_}                 SDFHx1_ASAP7_75t_L   clk      {D {ev_dropped} QN {u_regs/drop_late_q_qn}}
eco_flop {u_regs/irq_enable_q\[2\]$_SDFFE_PN0P_}      SDFHx1_ASAP7_75t_L   reg_clk  {D {u_regs/eco_net_12} QN {u_regs/irq_enable_q\[2\]_qn}}
eco_flop {u_regs/irq_status_q\[2\]$_SDFF_PN0_}        SDFHx1_ASAP7_75t_L   reg_clk  {D {u_regs/eco_net_34} QN {u_regs/irq_status_q\[2\]_qn}}

# new cells
eco_cell {u_regs/eco_gate_0}          INVx1_ASAP7_75t_R      {A {reg_port_rst_n} Y {u_regs/eco_net_1}}
#   for u_regs/irq_q, copied from _6293_
eco_cell {u_regs/eco_gate_1}          OA222x2_ASAP7_75t_R    {A1 {u_regs/irq_status_q\[2\]_qn} A2 {u_regs/irq_enable_q\[2\]_qn} B1 {u_regs/_0122_} B2 {u_regs/_0135_} C1 {u_regs/_0076_} C2 {u_regs/_0065_} Y {u_regs/eco_net_2}}
#   for u_regs/irq_q, copied from _6294_
eco_cell {u_regs/eco_gate_2}          NOR2x1_ASAP7_75t_R     {A {u_regs/eco_net_1} B {u_regs/eco_net_2} Y {u_regs/eco_net_0}}
#   for u_regs/irq_q, copied from _6295_
eco_cell {u_regs/eco_gate_3}          OR2x2_ASAP7_75t_R      {A {rd_index\[1\]} B {u_regs/_2859_} Y {u_regs/eco_net_5}}
#   for u_regs/rdata_q\[2\], copied from _6148_
eco_cell {u_regs/eco_gate_4}          AND2x2_ASAP7_75t_SL    {A {u_regs/irq_status_q\[2\]_qn} B {u_regs/_0055_} Y {u_regs/eco_net_8}}
#   for u_regs/rdata_q\[2\], copied from _6149_
eco_cell {u_regs/eco_gate_5}          AO21x1_ASAP7_75t_R     {A1 {u_regs/irq_enable_q\[2\]_qn} A2 {rd_index\[0\]} B {u_regs/eco_net_8} Y {u_regs/eco_net_7}}
#   for u_regs/rdata_q\[2\], copied from _6150_
eco_cell {u_regs/eco_gate_6}          OA22x2_ASAP7_75t_R     {A1 {u_regs/_0127_} A2 {u_regs/_2903_} B1 {u_regs/eco_net_7} B2 {rd_index\[2\]} Y {u_regs/eco_net_6}}
#   for u_regs/rdata_q\[2\], copied from _6151_
eco_cell {u_regs/eco_gate_7}          OAI22x1_ASAP7_75t_R    {A1 {u_regs/_0157_} A2 {u_regs/eco_net_5} B1 {u_regs/eco_net_6} B2 {u_regs/_0060_} Y {u_regs/eco_net_4}}
#   for u_regs/rdata_q\[2\], copied from _6152_
eco_cell {u_regs/eco_gate_8}          INVx1_ASAP7_75t_R      {A {u_regs/_3217_} Y {u_regs/eco_net_10}}
#   for u_regs/rdata_q\[2\], inverse of an existing net
eco_cell {u_regs/eco_gate_9}          AO21x1_ASAP7_75t_R     {A1 {u_regs/_0164_} A2 {u_regs/_2860_} B {u_regs/_2878_} Y {u_regs/eco_net_11}}
#   for u_regs/rdata_q\[2\], copied from _6162_
eco_cell {u_regs/eco_gate_10}         OAI21x1_ASAP7_75t_R    {A1 {u_regs/eco_net_10} A2 {u_regs/eco_net_11} B {u_regs/_2858_} Y {u_regs/eco_net_9}}
#   for u_regs/rdata_q\[2\], copied from _6163_
eco_cell {u_regs/eco_gate_11}         AO221x1_ASAP7_75t_SL   {A1 {core_rd_data\[2\]} A2 {u_regs/_2844_} B1 {u_regs/eco_net_4} B2 {u_regs/_2850_} C {u_regs/eco_net_9} Y {u_regs/eco_net_3}}
#   for u_regs/rdata_q\[2\], copied from _6164_
eco_cell {u_regs/eco_gate_12}         NAND2x1_ASAP7_75t_SL   {A {u_regs/_0059_} B {u_regs/_0912_} Y {u_regs/eco_net_18}}
#   for u_regs/irq_enable_q\[2\], copied from _3735_
eco_cell {u_regs/eco_gate_13}         OA22x2_ASAP7_75t_R     {A1 {u_regs/_0127_} A2 {u_regs/_0921_} B1 {u_regs/eco_net_18} B2 {u_regs/irq_enable_q\[2\]_qn} Y {u_regs/eco_net_17}}
#   for u_regs/irq_enable_q\[2\], copied from _4025_
eco_cell {u_regs/eco_gate_14}         AO21x1_ASAP7_75t_R     {A1 {u_regs/irq_status_q\[2\]_qn} A2 {u_regs/_0901_} B {u_regs/_0907_} Y {u_regs/eco_net_19}}
#   for u_regs/irq_enable_q\[2\], copied from _4026_
eco_cell {u_regs/eco_gate_15}         OR3x1_ASAP7_75t_L      {A {u_regs/_0157_} B {u_regs/_0901_} C {u_regs/_0905_} Y {u_regs/eco_net_20}}
#   for u_regs/irq_enable_q\[2\], copied from _4027_
eco_cell {u_regs/eco_gate_16}         OA211x2_ASAP7_75t_L    {A1 {u_regs/_0058_} A2 {u_regs/eco_net_17} B {u_regs/eco_net_19} C {u_regs/eco_net_20} Y {u_regs/eco_net_16}}
#   for u_regs/irq_enable_q\[2\], copied from _4028_
eco_cell {u_regs/eco_gate_17}         NAND2x1_ASAP7_75t_R    {A {u_regs/_0901_} B {u_regs/_0048_} Y {u_regs/eco_net_23}}
#   for u_regs/irq_enable_q\[2\], copied from _3814_
eco_cell {u_regs/eco_gate_18}         AND2x2_ASAP7_75t_R     {A {u_regs/_0195_} B {u_regs/_0876_} Y {u_regs/eco_net_24}}
#   for u_regs/irq_enable_q\[2\], copied from _4029_
eco_cell {u_regs/eco_gate_19}         AND2x2_ASAP7_75t_L     {A {u_regs/_0319_} B {u_regs/_0059_} Y {u_regs/eco_net_25}}
#   for u_regs/irq_enable_q\[2\], copied from _4030_
eco_cell {u_regs/eco_gate_20}         OA33x2_ASAP7_75t_L     {A1 {u_regs/_0350_} A2 {u_regs/_0901_} A3 {u_regs/eco_net_18} B1 {u_regs/eco_net_23} B2 {u_regs/eco_net_24} B3 {u_regs/eco_net_25} Y {u_regs/eco_net_22}}
#   for u_regs/irq_enable_q\[2\], copied from _4031_
eco_cell {u_regs/eco_gate_21}         AND2x2_ASAP7_75t_SL    {A {u_regs/_0381_} B {u_regs/_0059_} Y {u_regs/eco_net_28}}
#   for u_regs/irq_enable_q\[2\], copied from _4032_
eco_cell {u_regs/eco_gate_22}         AO21x1_ASAP7_75t_R     {A1 {u_regs/_0257_} A2 {u_regs/_0876_} B {u_regs/eco_net_28} Y {u_regs/eco_net_27}}
#   for u_regs/irq_enable_q\[2\], copied from _4033_
eco_cell {u_regs/eco_gate_23}         OR2x2_ASAP7_75t_L      {A {u_regs/_0058_} B {u_regs/_0048_} Y {u_regs/eco_net_30}}
#   for u_regs/irq_enable_q\[2\], copied from _3377_
eco_cell {u_regs/eco_gate_24}         AO21x1_ASAP7_75t_R     {A1 {u_regs/_0288_} A2 {u_regs/_0059_} B {u_regs/eco_net_30} Y {u_regs/eco_net_29}}
#   for u_regs/irq_enable_q\[2\], copied from _4034_
eco_cell {u_regs/eco_gate_25}         OR3x1_ASAP7_75t_SL     {A {u_regs/_0226_} B {u_regs/_0059_} C {u_regs/_0048_} Y {u_regs/eco_net_31}}
#   for u_regs/irq_enable_q\[2\], copied from _4035_
eco_cell {u_regs/eco_gate_26}         OA211x2_ASAP7_75t_SL   {A1 {u_regs/_1705_} A2 {u_regs/eco_net_27} B {u_regs/eco_net_29} C {u_regs/eco_net_31} Y {u_regs/eco_net_26}}
#   for u_regs/irq_enable_q\[2\], copied from _4036_
eco_cell {u_regs/eco_gate_27}         AO221x1_ASAP7_75t_SL   {A1 {u_regs/_0164_} A2 {u_regs/_1390_} B1 {u_regs/eco_net_22} B2 {u_regs/eco_net_26} C {u_regs/_0933_} Y {u_regs/eco_net_21}}
#   for u_regs/irq_enable_q\[2\], copied from _4037_
eco_cell {u_regs/eco_gate_28}         OR2x2_ASAP7_75t_L      {A {u_regs/_0421_} B {u_regs/_0450_} Y {u_regs/eco_net_32}}
#   for u_regs/irq_enable_q\[2\], copied from _4038_
eco_cell {u_regs/eco_gate_29}         OA211x2_ASAP7_75t_SL   {A1 {u_regs/_0944_} A2 {u_regs/eco_net_16} B {u_regs/eco_net_21} C {u_regs/eco_net_32} Y {u_regs/eco_net_15}}
#   for u_regs/irq_enable_q\[2\], copied from _4039_
eco_cell {u_regs/eco_gate_30}         INVx1_ASAP7_75t_SL     {A {u_regs/eco_net_15} Y {u_regs/eco_net_14}}
#   for u_regs/irq_enable_q\[2\], copied from _4411_
eco_cell {u_regs/eco_gate_31}         NAND2x1_ASAP7_75t_R    {A {u_regs/irq_enable_q\[2\]_qn} B {u_regs/_2801_} Y {u_regs/eco_net_33}}
#   for u_regs/irq_enable_q\[2\], copied from _6250_
eco_cell {u_regs/eco_gate_32}         OA211x2_ASAP7_75t_SL   {A1 {u_regs/eco_net_14} A2 {u_regs/_2801_} B {u_regs/eco_net_33} C {u_regs/net4335} Y {u_regs/eco_net_13}}
#   for u_regs/irq_enable_q\[2\], copied from _6251_
eco_cell {u_regs/eco_gate_33}         BUFx2_ASAP7_75t_SL     {A {u_regs/eco_net_13} Y {u_regs/eco_net_12}}
#   for u_regs/irq_enable_q\[2\], copied from _6252_
eco_cell {u_regs/eco_gate_34}         INVx1_ASAP7_75t_R      {A {u_regs/drop_late_q_qn} Y {u_regs/eco_net_36}}
#   for u_regs/irq_status_q\[2\], copied from _6288_
eco_cell {u_regs/eco_gate_35}         OR4x1_ASAP7_75t_SL     {A {u_regs/_0417_} B {u_regs/_0058_} C {u_regs/_0950_} D {u_regs/_0907_} Y {u_regs/eco_net_38}}
#   for u_regs/irq_status_q\[2\], copied from _5785_
eco_cell {u_regs/eco_gate_36}         INVx1_ASAP7_75t_R      {A {u_regs/irq_status_q\[2\]_qn} Y {u_regs/eco_net_39}}
#   for u_regs/irq_status_q\[2\], copied from _6289_
eco_cell {u_regs/eco_gate_37}         OA21x2_ASAP7_75t_R     {A1 {u_regs/_0450_} A2 {u_regs/eco_net_38} B {u_regs/eco_net_39} Y {u_regs/eco_net_37}}
#   for u_regs/irq_status_q\[2\], copied from _6290_
eco_cell {u_regs/eco_gate_38}         OR3x1_ASAP7_75t_SL     {A {ev_dropped} B {u_regs/eco_net_36} C {u_regs/eco_net_37} Y {u_regs/eco_net_35}}
#   for u_regs/irq_status_q\[2\], copied from _6291_
eco_cell {u_regs/eco_gate_39}         AND2x2_ASAP7_75t_R     {A {u_regs/net4335} B {u_regs/eco_net_35} Y {u_regs/eco_net_34}}
#   for u_regs/irq_status_q\[2\], copied from _6292_

# next states moved to the new logic
eco_connect {u_regs/irq_q$_SDFF_PN0_} D {u_regs/eco_net_0}
eco_connect {u_regs/rdata_q\[2\]$_SDFFCE_PN0P_} D {u_regs/eco_net_3}

# cells removed
eco_remove {u_regs/_6136_}              {used only by the replaced next state of u_regs/rdata_q\[2\]}
eco_remove {u_regs/_6135_}              {used only by the replaced next state of u_regs/rdata_q\[2\]}
eco_remove {u_regs/_6134_}              {used only by the replaced next state of u_regs/rdata_q\[2\]}
eco_remove {u_regs/_6133_}              {used only by the replaced next state of u_regs/rdata_q\[2\]}
eco_remove {u_regs/_6260_}              {used only by the replaced next state of u_regs/irq_q}
eco_remove {u_regs/_6259_}              {used only by the replaced next state of u_regs/irq_q}
eco_remove {u_regs/_6258_}              {used only by the replaced next state of u_regs/irq_q}

# new nets
eco_new_nets {
  {u_regs/drop_late_q_qn}
  {u_regs/eco_net_0}
  {u_regs/eco_net_1}
  {u_regs/eco_net_10}
  {u_regs/eco_net_11}
  {u_regs/eco_net_12}
  {u_regs/eco_net_13}
  {u_regs/eco_net_14}
  {u_regs/eco_net_15}
  {u_regs/eco_net_16}
  {u_regs/eco_net_17}
  {u_regs/eco_net_18}
  {u_regs/eco_net_19}
  {u_regs/eco_net_2}
  {u_regs/eco_net_20}
  {u_regs/eco_net_21}
  {u_regs/eco_net_22}
  {u_regs/eco_net_23}
  {u_regs/eco_net_24}
  {u_regs/eco_net_25}
  {u_regs/eco_net_26}
  {u_regs/eco_net_27}
  {u_regs/eco_net_28}
  {u_regs/eco_net_29}
  {u_regs/eco_net_3}
  {u_regs/eco_net_30}
  {u_regs/eco_net_31}
  {u_regs/eco_net_32}
  {u_regs/eco_net_33}
  {u_regs/eco_net_34}
  {u_regs/eco_net_35}
  {u_regs/eco_net_36}
  {u_regs/eco_net_37}
  {u_regs/eco_net_38}
  {u_regs/eco_net_39}
  {u_regs/eco_net_4}
  {u_regs/eco_net_5}
  {u_regs/eco_net_6}
  {u_regs/eco_net_7}
  {u_regs/eco_net_8}
  {u_regs/eco_net_9}
  {u_regs/irq_enable_q\[2\]_qn}
  {u_regs/irq_status_q\[2\]_qn}
}

# nets whose pins change (108), and 9 more for the new flops' clock,
# scan enable and chain links, chosen where they are placed
eco_nets {
  {core_rd_data\[2\]}
  {ev_dropped}
  {rd_index\[0\]}
  {rd_index\[1\]}
  {rd_index\[2\]}
  {reg_port_rst_n}
  {u_regs/_0048_}
  {u_regs/_0055_}
  {u_regs/_0058_}
  {u_regs/_0059_}
  {u_regs/_0060_}
  {u_regs/_0065_}
  {u_regs/_0076_}
  {u_regs/_0122_}
  {u_regs/_0127_}
  {u_regs/_0135_}
  {u_regs/_0157_}
  {u_regs/_0164_}
  {u_regs/_0195_}
  {u_regs/_0226_}
  {u_regs/_0257_}
  {u_regs/_0288_}
  {u_regs/_0319_}
  {u_regs/_0350_}
  {u_regs/_0381_}
  {u_regs/_0417_}
  {u_regs/_0421_}
  {u_regs/_0450_}
  {u_regs/_0828_}
  {u_regs/_0858_}
  {u_regs/_0876_}
  {u_regs/_0901_}
  {u_regs/_0905_}
  {u_regs/_0907_}
  {u_regs/_0912_}
  {u_regs/_0921_}
  {u_regs/_0933_}
  {u_regs/_0935_}
  {u_regs/_0944_}
  {u_regs/_0950_}
  {u_regs/_1390_}
  {u_regs/_1533_}
  {u_regs/_1705_}
  {u_regs/_2801_}
  {u_regs/_2844_}
  {u_regs/_2850_}
  {u_regs/_2856_}
  {u_regs/_2858_}
  {u_regs/_2859_}
  {u_regs/_2860_}
  {u_regs/_2878_}
  {u_regs/_2882_}
  {u_regs/_2903_}
  {u_regs/_2927_}
  {u_regs/_2929_}
  {u_regs/_3013_}
  {u_regs/_3161_}
  {u_regs/_3217_}
  {u_regs/_3218_}
  {u_regs/_3219_}
  {u_regs/_3220_}
  {u_regs/_3306_}
  {u_regs/_3310_}
  {u_regs/_3311_}
  {u_regs/drop_late_q_qn}
  {u_regs/eco_net_0}
  {u_regs/eco_net_1}
  {u_regs/eco_net_10}
  {u_regs/eco_net_11}
  {u_regs/eco_net_12}
  {u_regs/eco_net_13}
  {u_regs/eco_net_14}
  {u_regs/eco_net_15}
  {u_regs/eco_net_16}
  {u_regs/eco_net_17}
  {u_regs/eco_net_18}
  {u_regs/eco_net_19}
  {u_regs/eco_net_2}
  {u_regs/eco_net_20}
  {u_regs/eco_net_21}
  {u_regs/eco_net_22}
  {u_regs/eco_net_23}
  {u_regs/eco_net_24}
  {u_regs/eco_net_25}
  {u_regs/eco_net_26}
  {u_regs/eco_net_27}
  {u_regs/eco_net_28}
  {u_regs/eco_net_29}
  {u_regs/eco_net_3}
  {u_regs/eco_net_30}
  {u_regs/eco_net_31}
  {u_regs/eco_net_32}
  {u_regs/eco_net_33}
  {u_regs/eco_net_34}
  {u_regs/eco_net_35}
  {u_regs/eco_net_36}
  {u_regs/eco_net_37}
  {u_regs/eco_net_38}
  {u_regs/eco_net_39}
  {u_regs/eco_net_4}
  {u_regs/eco_net_5}
  {u_regs/eco_net_6}
  {u_regs/eco_net_7}
  {u_regs/eco_net_8}
  {u_regs/eco_net_9}
  {u_regs/irq_enable_q\[2\]_qn}
  {u_regs/irq_status_q\[2\]_qn}
  {u_regs/net4335}
}

# figures that the change justifies
eco_figure cells_added    43
eco_figure cells_removed  7
eco_figure nets_rerouted  117
