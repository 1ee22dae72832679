source flow/common/platform.tcl

# the slice views: placeholder, or written from the slice's placed database
proc read_top_lef {} {
  read_platform_lef {}
  read_lef $::env(SLICE_VIEWS)/zrb_slice.lef
}

proc read_top_liberty {{corner ss}} {
  read_platform_liberty {} $corner
  read_liberty $::env(SLICE_VIEWS)/zrb_slice_[string toupper $corner].lib
}
