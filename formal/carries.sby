[tasks]
equal
lost_carry pins
torn_read pins
late_flag pins

[options]
~pins: mode prove
pins: mode bmc
depth 24
timeout 90

[engines]
~pins: smtbmc yices
pins: abc bmc3

[script]
~pins: read_slang --top carries_top fcx_regs_fc.sv fcx_regs_fc_1v3.sv carries_top.sv
pins: read_slang -DPINS_ONLY --top carries_top fcx_regs_fc.sv fcx_regs_fc_1v3.sv carries_top.sv
prep -top carries_top

[files]
fcx_regs_fc_1v3.sv
carries_top.sv
equal: fcx_regs_fc.sv ../rtl/fcx_regs_fc.sv
lost_carry: fcx_regs_fc.sv ../lost_carry/rtl/fcx_regs_fc.sv
torn_read: fcx_regs_fc.sv ../torn_read/rtl/fcx_regs_fc.sv
late_flag: fcx_regs_fc.sv ../late_flag/rtl/fcx_regs_fc.sv
