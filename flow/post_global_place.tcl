# After global placement: stitch the scan chains, then lift the density caps of the macro-row
# channels, which only the global placement follows; the legaliser and the repairs take the
# cells from where it left them, and the fixed taps under the caps stay legal

source [file join [file dirname [info script]] repair_settings.tcl]

# Add the spare cells ahead of the stitch, which leaves their flops out by name
source [file join [file dirname [info script]] spares.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]

set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "Sparse placement: $lifted density caps lifted after global placement"
