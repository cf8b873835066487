fbb39e0a082ea6c3d7958f83c5b0ddd723ac8d475460f237fdfe6ba19f8843ae  alfalfa_knn/final/alfalfa_knn.def
47f0dab270136db614ca1b75ded765e3736ea696e1d0e57ed31474c8a5972388  alfalfa_knn/final/alfalfa_knn.gds
6eaa959730000e28dc814bfa751db23040db44893030d645e73848f9a8148418  alfalfa_knn/final/alfalfa_knn.v
8d7f74033dcfa0721441d836d89791eb20ecaab8c901b60c83841f12b8a83270  alfalfa_knn/scan_chains.txt
426f75b4d7c0ec832080069a19d3f7e5825906c77c81bfe34c53b32d106e2742  query_tile/views/query_tile.gds
2942176dcb6bdc3541754a794b69130ba8fda2db870c6f8f5236ab677563d964  query_tile/views/query_tile.def
c51fa04957c8de103892967ef15941a10606d92e0ecd2c2090033fa691cc9da1  query_tile/views/query_tile.v
802f49f95494b9022e5b89fa5b7bb33cf484d6d1179c21241931841da018fd20  query_tile/views/query_tile.lef
3455906aeff6b9fbcb38ca0f40066a0b6ad885ae7371af581fd9d24cd1bed0db  query_tile/scan_chains.txt
f2cd5b2bf73515488923dc7f1a71993f698ae85fb039552e44bb12bc576f7a27  alfalfa_knn/tile_views/query_tile_ss.lib
1a03ecead608808ce66912a806c2024d55fb25d516c9f1b5d23cf5347562f39e  alfalfa_knn/tile_views/query_tile_tt.lib
73a69aa176e4daadb7245f60fcbf84cdb1f062ec52df7004f326d2657fd16695  alfalfa_knn/tile_views/query_tile_ff.lib
