# ------------------------------------------------------------------
# finish.tcl  database, DEF and netlist of the fixed layout
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ECO_DIR)/3_splice.def
set out $::env(ECO_DIR)

# Antenna ratios of the new routes; the fix can add no diode
check_antennas -report_file $out/reports/antennas.rpt

write_db      $out/3_eco.odb
file mkdir    $out/final
write_def     $out/final/$::env(DESIGN_TOP).def
write_verilog $out/final/$::env(DESIGN_TOP).v
