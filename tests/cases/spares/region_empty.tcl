# every spare of the first region is removed
set region [lindex [spare_regions] 0]
lassign $region name x0 y0 x1 y1
foreach inst [spare_cells] {
  set box [$inst getBBox]
  if {[spare_region_of [list $region] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] eq $name} {
    foreach iterm [$inst getITerms] {
      free_pin $iterm
    }
    odb::dbInst_destroy $inst
  }
}
