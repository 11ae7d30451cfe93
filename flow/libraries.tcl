set platform $::env(PLATFORM_DIR)

# SLOW CORNER
foreach vt {R L} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# SLVT for timing repair only
# Synthesis maps to RVT and LVT. Repair may swap to SLVT, which the chip leakage budget
# holds to 25% of the cells (scripts/check_slvt.tcl).
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib.gz]
}

# MACROS
# The fakeram views are typical only. The SDC derates them by 10%.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
