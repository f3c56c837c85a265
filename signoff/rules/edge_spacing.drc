# Minimum spacing of the routing layers M4 to M7, measured in every direction
#
# The kit's deck checks M4.S.1 to M7.S.1 with projection metrics: two shapes count only where
# their facing edges overlap, so a gap between the short end edge of one shape and the corner or
# side of another on the next column, with no overlap, is never measured, and shapes on the pin
# datatype (LAYER/251) are not read. These rules measure the same minimum between any two points
# of the drawn and pin shapes of each layer, within a shape and between shapes.
#
# Run by sign-off's drc check as an own deck ($input, $top_cell, $report) and alone by
# scripts/edge_spacing.py (make edge-spacing), both over the whole layout.

source($input, $top_cell)
report("Edge spacing, M4 to M7, euclidean", $report)
deep

# layer, datatype of the drawing and of the pin shapes, minimum spacing in nm (the kit's S.1)
[["M4", 40, 24], ["M5", 50, 24], ["M6", 60, 32], ["M7", 70, 32]].each do |name, number, space|
  metal = input(number, 0) + input(number, 251)
  metal.space(space.nm, euclidian).output("#{name}.S.1.any",
    "#{name}.S.1.any : Min. spacing between #{name} shapes in any direction, end edges, corners and pin shapes included : #{space}nm")
end
