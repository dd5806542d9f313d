c129ab646ae146cfc16a81793aa29cff9c0e23ad4ec011b0c2c63e3fce25c398  build/flow/results/ihp-sg13g2/crozon_fep/eco/6_final.v
4a9653bc58aa0202859da195d420b7e4b1a08425b4c676c539b4589f35522ab5  build/flow/results/ihp-sg13g2/crozon_fep/eco/6_final.def
