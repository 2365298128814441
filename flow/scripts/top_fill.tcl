# CHANNEL KEEP-OUTS LIFTED
# The keep-outs beside the stream fences serve legalization only. Left in
# place, they kept the filler cells out of their strips, and the n-wells of
# the stream registers reached no tap.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr lifted
}
puts "Keep-outs lifted: $lifted"
