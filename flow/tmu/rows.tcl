# EDGE ROWS
# A row on the north or south die edge has a supply rail on the edge itself, which gets no vias to the
# straps (PDN-0195) and leaves its cells off the grid. Only the channel reaches those edges, and its
# port buffers have the rows next to them.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}
