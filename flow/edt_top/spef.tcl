# Sign-off takes the extraction rules as nominal and scales the capacitance by 1.12 at slow and 0.88 at fast,
# so each corner gets a SPEF of its own. One SPEF for all corners put three drivers 11% over their load limit
# at slow after the ECO. The factors of adjust_rc apply to the extracted values, not to the last adjustment.
proc write_corner_spefs {stem} {
  write_spef ${stem}_typ.spef
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${stem}_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${stem}_fast.spef
}

proc read_corner_spefs {stem} {
  foreach corner {slow typ fast} {
    if {[sta::find_scene $corner] ne "NULL"} {
      read_spef -corner $corner ${stem}_$corner.spef
    }
  }
}
