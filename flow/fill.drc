# Activ, GatPoly, Metal1 and Metal2 fill

# Fill the open areas inside the seal ring on a fixed grid, in tiles on several threads,
# with the kit's fill shapes and spacings (AFil, GFil, MFil). The router's own fill keeps
# 1 um from wires and uses one shape, which leaves Metal1 and Metal2 under their global 35%
# and Metal2 to Metal4 under 25% in the 800 um windows over the lane column.
source($input)
target($output, source.cell_name)
tiles(400.um)
tile_borders(10.um)
threads($threads.to_i)

activ = input(1, 0)
activ_nofill = input(1, 23)
gatpoly = input(5, 0)
gatpoly_filler = input(5, 22)
gatpoly_nofill = input(5, 23)
cont = input(6, 0)
nsd_block = input(7, 21)
psd = input(14, 0)
trans = input(26, 0)
salblock = input(28, 0)
nwell = input(31, 0)
pwell_block = input(46, 21)

# Keep-outs of Activ fill
activ_keepout = (gatpoly.sized(1.1) | cont.sized(1.1)) | activ.sized(0.42) | trans.sized(1.0) |
  (nwell.sized(1.0) - nwell.sized(-1.0)) | (pwell_block.sized(1.5) - pwell_block.sized(-1.5)) | activ_nofill

# Keep-outs of GatPoly fill
gatpoly_keepout = gatpoly_filler.sized(0.8) |
  (activ | gatpoly | cont | psd | nsd_block | salblock).sized(1.1) | trans.sized(1.1) |
  (nwell.sized(1.1) - nwell.sized(-1.1)) | gatpoly_nofill

# Fill only inside the seal ring, which lies in the outer $inset um of the die
inside = extent.sized(-($inset.to_f).um)

activ_tile = fill_pattern("activ_fill").shape(1, 22, box(0, 0, 3.4, 3.4)).origin(-0.8, 0).dim(5, 3.4)
(inside - activ_keepout - gatpoly_keepout).fill(activ_tile, hstep(5.0, 2.5), vstep(0, 5.0), origin(0, 0))

gatpoly_tile = fill_pattern("gatpoly_fill").shape(5, 22, box(0, 0, 5.0, 1.4)).origin(0, -1).dim(5, 3.4)
(inside - gatpoly_keepout - activ_keepout).fill(gatpoly_tile, hstep(10.0, 0), vstep(5.0, 2.5), origin(0, 0))

# Metal1 to Metal4 fill, large shapes first and small ones in what is left
[[8, 23], [10, 23], [30, 23], [50, 23]].each do |layer, nofill|
  metal = input(layer, 0) | input(layer, 22)
  keepout = metal.sized(0.45) | input(layer, nofill)
  large = fill_pattern("metal#{layer}_large").shape(layer, 22, box(0, 0, 5.0, 2.0)).dim(5.6, 2.6)
  small = fill_pattern("metal#{layer}_small").shape(layer, 22, box(0, 0, 2.0, 2.0)).dim(2.6, 2.6)
  left = (inside - keepout).fill_with_left(large, hstep(5.6, 0), vstep(0, 2.6), origin(0, 0))
  left.fill(small, hstep(2.6, 0), vstep(0, 2.6), multi_origin)
end
