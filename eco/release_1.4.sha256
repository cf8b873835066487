c0df73b5ae7897aea019fd4bbb9ecd561f9c6518fff8547cb2c08518b3b9ab2c  alfalfa_knn/final/alfalfa_knn.def
a6082e28936171b226068dcfd551ed26f06272cbde8a57fd08d3f48d8782f470  alfalfa_knn/final/alfalfa_knn.gds
46ba6cb7ba4f0dbce00290655796702bcbc1f5a923dfcb57e4c302482888a09e  alfalfa_knn/final/alfalfa_knn.v
907f185fe8fa8039c7dfc0c6d118728f6bd9a08aec31fcd1cb38177b00a09932  alfalfa_knn/scan_chains.txt
780da4fc62e1738ff098cd9df2a625f6ce8985b2fbce29d176d981fe7c728bf6  query_tile/views/query_tile.gds
3efc8e20461c6caf2e4a7cd1c69cc51e6497c67235e7095cbdc7e1f5951ae6f7  query_tile/views/query_tile.def
7f4ce522d11d480f3e9d417071deb60f6b89504fac5ea2d483e6d6497c4c5d4d  query_tile/views/query_tile.v
802f49f95494b9022e5b89fa5b7bb33cf484d6d1179c21241931841da018fd20  query_tile/views/query_tile.lef
2e68dd5fc4f0e709c9365e408584f3cf5f30f082f77e2b0cc52e57e2002c20aa  query_tile/scan_chains.txt
a4e001fe2593c98b4d6a8955c2cd8dc60d486ce3f1aeffba2bd6f29322c14532  alfalfa_knn/tile_views/query_tile_ss.lib
2f3e39f5fb4143158993df88a1d05644895a2ebf671693c9e9b34f5c00e56ab9  alfalfa_knn/tile_views/query_tile_tt.lib
d27eb6ff51015a2044f2cb8c75f6891e0e3ac5bc7a570a83e722d5ae78e64ce8  alfalfa_knn/tile_views/query_tile_ff.lib
