# Metal fill for Metal1 to Metal5 (KLayout DRC script)
#
#   klayout -b -r scripts/metal_fill.drc -rd input=IN.gds -rd output=OUT.gds -rd topcell=TOP
#
# The kit's own fill spaces its squares 1.5 to 2 um apart, which left Metal2 to Metal5 at
# 16 to 24% in some 800 um windows of the core, against 25% (rules M2Fil.h to M5Fil.h). This
# fill keeps the kit's rules (filler at least 1 um wide, 0.42 um from other filler and from
# the layer's own shapes, 1 um from TRANS) with a tighter pitch: 3 um squares where they fit,
# then 4.5 by 1 um bars across and along, then 1 um squares in what is left, 0.42 um apart.
# Metal2 then takes bars along its routing tracks in the gaps between wires that the lattices
# miss.
# Each lattice's tiles keep their full pitch from the tiles laid before them, so the shapes of
# later lattices stand at least 0.42 um from earlier ones.
# Every lattice is anchored at the origin, so that each shape stays on the 5 nm grid (with
# freely chosen origins, sign-off found 73,963 filler markers off the grid in run signoff_1239).

source($input, $topcell)

seal = input(39, 0)
trans = input(26, 0)
no_filler = input(160, 0)
if seal.is_empty?
  raise "metal_fill: no seal ring (39/0) in #{$input}"
end
inside = seal.holes

# Layer, name and pitch of the 3 um squares. Metal4 and Metal5 carry most of the routing over
# the open areas and the SRAMs, and at a 3.6 um pitch they reached 63.1% and 64.0% over the die
# against the 60% maximum (rules M4.k and M5.k, run signoff_1239), so their squares stand wider.
layers = [[8, "Metal1", 3.6], [10, "Metal2", 3.6], [30, "Metal3", 3.6], [50, "Metal4", 5.0],
          [67, "Metal5", 5.0]]
offsets = [[0.0, 0.0], [0.71, 0.0], [0.0, 0.71], [0.71, 0.71], [0.355, 0.355], [1.065, 0.355],
           [0.355, 1.065], [1.065, 1.065]]
metal2_region = nil
layers.each do |number, name, pitch|
  drawn = input(number, 0)
  filler = input(number, 22)
  blocked = drawn.sized(0.42) | filler.sized(0.42) | trans.sized(1.0) | input(number, 23) |
            input(number, 24) | no_filler
  region = inside - blocked
  large = fill_pattern("#{name}_fill_3").shape(number, 22, box(0.0, 0.0, 3.0, 3.0))
  across = fill_pattern("#{name}_fill_h").shape(number, 22, box(0.0, 0.0, 4.5, 1.0))
  along = fill_pattern("#{name}_fill_v").shape(number, 22, box(0.0, 0.0, 1.0, 4.5))
  small = fill_pattern("#{name}_fill_1").shape(number, 22, box(0.0, 0.0, 1.0, 1.0))
  left = region.fill_with_left(large, hstep(pitch), vstep(pitch), origin(0.0, 0.0))
  left = left.fill_with_left(across, hstep(4.92), vstep(1.42), origin(0.0, 0.0))
  # On Metal1 to Metal3, bars along and small squares then go again at seven more origins, each
  # on the 5 nm grid, in what the lattices before them left: anchored at one origin only, Metal2
  # fell from 23.66% to 21.2% in its worst 800 um window (run signoff_1239 and own measurement).
  # Metal4 and Metal5, near their maximum over the die, keep one origin.
  origins = pitch < 5.0 ? offsets : offsets.first(1)
  origins.each do |ox, oy|
    left = left.fill_with_left(along, hstep(1.42), vstep(4.92), origin(ox, oy))
  end
  origins.each do |ox, oy|
    left = left.fill_with_left(small, hstep(1.42), vstep(1.42), origin(ox, oy))
  end
  metal2_region = region if number == 10
end

# Metal2 bars along the routing tracks
# Metal2 wires run on vertical tracks 0.48 um apart from x = 0. Two wires five tracks apart
# leave a strip 1.35 um wide past their 0.42 um keep-outs, which the lattices above hit only
# when one of their phases happens to land in it (M2Fil.h failed at 22.39% in the window
# (400, 800) to (1200, 1600) of run signoff_1923). A bar 1 um wide at 0.70 um right of a track
# sits in such a strip. One pass takes every sixth track, so that a blockage widened across
# its own band cannot reach the next band of the pass, and each of the six passes keeps
# 0.42 um from the fill before it. Free stretches are cut into bars of at most 5 um (M2Fil.a2)
# with 0.42 um between them.
layout = source.layout
top = source.cell_obj
dbu = layout.dbu
grid = (0.005 / dbu).round
pitch = (0.48 / dbu).round
offset = (0.70 / dbu).round
width = (1.0 / dbu).round
space = (0.42 / dbu).round
longest = (5.0 / dbu).round
fill_layer = layout.layer(10, 22)
placed = RBA::Region.new(top.begin_shapes_rec(fill_layer))
room = metal2_region.data - placed.sized(space)
frame = room.bbox

6.times do |phase|
  bands = RBA::Region.new
  track = frame.left / pitch
  while track * pitch + offset < frame.right
    x = track * pitch + offset
    bands.insert(RBA::Box.new(x, frame.bottom, x + width, frame.top)) if track % 6 == phase
    track += 1
  end

  # Whatever blocks part of a band blocks the band's whole width at that height
  full = bands - (bands - room).extents(width, 0)
  bars = RBA::Region.new
  full.each do |piece|
    box = piece.bbox
    next unless piece.is_box? && box.width == width && box.height >= width
    count = (box.height + space + longest + space - 1) / (longest + space)
    length = (box.height - space * (count - 1)) / count / grid * grid
    count.times do |index|
      bottom = box.bottom + index * (length + space)
      bars.insert(RBA::Box.new(box.left, bottom, box.right, bottom + length))
    end
  end
  top.shapes(fill_layer).insert(bars)
  room -= bars.sized(space)
end

# The fill cells are placed in the source layout, which is written out whole
source.layout.write($output)
