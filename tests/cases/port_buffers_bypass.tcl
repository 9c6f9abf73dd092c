# The partition's phy_rddata[0] buffer bypassed: the pin drives the buffer's loads directly
set net [[$partition_block findBTerm {phy_rddata[0]}] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
set buffered_net [[$buffer findITerm Y] getNet]
foreach iterm [$buffered_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $net
  }
}
