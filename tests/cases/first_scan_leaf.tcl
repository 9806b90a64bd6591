# The buffer that drives the clock net of the first scan flop in instance
# order, or an empty string where no buffer drives one.
proc first_scan_leaf {block} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
      }
    }
  }
  return ""
}
