# ============================================================================
# metal_spacing.drc : M1 to M3 spacing by edge length
# ============================================================================

# The flow's deck drops every spacing marker that touches an edge of 36 nm
# or less, which also hides gaps between long edges that end flush. These
# rules class each facing pair of edges by length instead, as the design
# rule manual's table of M1 to M3 rules does, and run on the whole layout.

source($input, $top_cell)
report("M1 to M3 spacing by edge length", $report)
deep
threads(($threads || "4").to_i)

# Classes that the flow's own gcd example breaks after the stock flow. They
# are written only when stock=1 is given, since sign-off allows every class
# that a stock block breaks.
stock = ["M1.S.2", "M1.S.4", "M1.S.5", "M1.S.6", "M3.S.2"]

write = lambda do |markers, rule, text|
  if stock.include?(rule)
    markers.flatten.output(rule, "stock: #{rule} : #{text}") if $stock == "1"
  else
    markers.flatten.output(rule, "#{rule} : #{text}")
  end
end

[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  metal  = input(number, 0)
  edges  = metal.edges
  side   = edges.with_length(37.nm, nil)
  tip    = edges.with_length(nil, 37.nm)
  wide   = edges.with_length(24.nm, 37.nm)
  narrow = edges.with_length(nil, 24.nm)

  # Edge pairs that face each other
  write.call(side.space(18.nm, projection), "#{name}.S.1", "side to side, both edges over 36 nm : 18 nm")
  write.call(side.separation(tip, 25.nm, projection), "#{name}.S.2", "tip to side, one edge 36 nm or less : 25 nm")
  write.call(wide.space(27.nm, projection), "#{name}.S.3", "tip to tip, both edges 24 to 36 nm : 27 nm")
  write.call(narrow.space(31.nm, projection), "#{name}.S.4", "tip to tip, both edges under 24 nm : 31 nm")
  write.call(wide.separation(narrow, 31.nm, projection), "#{name}.S.5", "tip to tip, 24 to 36 nm against under 24 nm : 31 nm")

  # Every rule above is at least 18 nm, so a gap under it at edges of any
  # length breaks one of them. The stock block never comes under it.
  write.call(edges.space(18.nm, projection), "#{name}.gap", "facing edges of any length : 18 nm")

  # Corners whose edges do not overlap in projection
  write.call(metal.space(20.nm, euclidian, projecting < 1.dbu), "#{name}.S.6", "corner to corner : 20 nm")
end
