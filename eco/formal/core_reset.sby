[tasks]
prove
cover_any cover
cover_reset cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover_any: depth 8
cover_reset: depth 30
multiclock on

[engines]
smtbmc yices

[script]
~cover_reset: read_slang cvf_pkg.sv cvf_sync.sv cvf_apb_regs.sv core_reset.sv --top formal_core_reset
cover_reset: read_slang -DFROM_RESET cvf_pkg.sv cvf_sync.sv cvf_apb_regs.sv core_reset.sv --top formal_core_reset
prep -top formal_core_reset

[files]
build/patched/rtl/cvf_pkg.sv
build/patched/rtl/cvf_sync.sv
build/patched/rtl/cvf_apb_regs.sv
eco/formal/core_reset.sv
