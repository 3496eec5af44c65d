# Activ, GatPoly, Metal1 and Metal2 fill

# Fill the open areas inside the seal ring on a fixed grid, in tiles on several threads,
# with the kit's fill shapes and spacings (AFil, GFil, MFil).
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

# Metal1 to Metal4 fill, shapes along each layer's routing direction, large ones first
# and small ones in what is left, each open area on a grid of its own
[[8, 5.0, 2.0], [10, 2.0, 5.0], [30, 5.0, 2.0], [50, 2.0, 5.0]].each do |layer, width, height|
  keepout = input(layer, 0).sized(0.45) | input(layer, 22).sized(0.6) | input(layer, 23)
  large = fill_pattern("metal#{layer}_large").shape(layer, 22, box(0, 0, width, height)).dim(width + 0.6, height + 0.6)
  small = fill_pattern("metal#{layer}_small").shape(layer, 22, box(0, 0, 2.0, 2.0)).dim(2.6, 2.6)
  left = (inside - keepout).fill_with_left(large, hstep(width + 0.6, 0), vstep(0, height + 0.6), multi_origin)
  left.fill(small, hstep(2.6, 0), vstep(0, 2.6), multi_origin)
end
