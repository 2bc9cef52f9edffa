# A stitched database with one chain hop broken: a scan flop takes its SI from the net ahead of
# the flop before it, so that flop drops out of its chain and the chain is one cycle short.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set driver NULL
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue

  set skipped [$driver getInst]
  $scan_input disconnect
  $scan_input connect [[$skipped findITerm SI] getNet]
  puts "scan_broken_hop: [$skipped getName] left out ahead of [$inst getName]"
  break
}
