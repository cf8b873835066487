95d77758dd56a92e655e109d551059508b9cb5a3ddd450e31e84353f2cfd4857  alfalfa_knn/final/alfalfa_knn.def
3c1a34f36018be055d5407539a91a09d7bd3a7aa7032fe592b290c94731a8917  alfalfa_knn/final/alfalfa_knn.gds
2ead01c004ca77c0ed3bed5688bcca9c7047075eadc318350325e7b7fdaba987  alfalfa_knn/final/alfalfa_knn.v
916faedebb752ab869f2ff09e0a735399da01b19c38fe2d19330131f2a589085  alfalfa_knn/scan_chains.txt
28475a81cb8d09ef91f8ce6d2ae894bea8c087c622bc15ae5a2a91958f0c7a20  query_tile/views/query_tile.gds
ee3a0b41e500a59cee0c1c5c83791fb07e87f00cbfcfd3df5a298bc4148cfc11  query_tile/views/query_tile.def
4a5d75470caea9a3ef416910c35eb590278367e4de35e695382e994142d8d2a2  query_tile/views/query_tile.v
18304fbce144b63ab1a402f1808c8205e25602703b4b4e575295866c2e80ab27  query_tile/views/query_tile.lef
87268f70c27c895aaf7d53aa83abb8e9b61ba8be98a0b1867a1ae8877b5e3f57  query_tile/scan_chains.txt
35a9395badabfc4695953c46a880ede4e13c46767cbf128f483c229fca659003  alfalfa_knn/tile_views/query_tile_ss.lib
81c1280bbec87dbdaea365d3981b63f85c88d8c1523cc4e22c901cd09d46dcb6  alfalfa_knn/tile_views/query_tile_tt.lib
c6d2ee511a3d43012a30bd42db5536bad17b78b752181b086ef0bbd2affd66d9  alfalfa_knn/tile_views/query_tile_ff.lib
