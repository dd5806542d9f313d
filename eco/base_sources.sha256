d2a9d4bac7957e0f5d10d59aa2be083541d2be64664c0634d45ac362544934b1  constraints/crozon_fep.sdc
7052bb7951ee1d3f769110b8beaf330b2249a6f42fd30fc578ef43498ff3a7e3  design.json
794797cf72357a9254f6049b9c1d4b067bedba32cf89aca2cc4db44c8642cbf6  flow/after_global_place.tcl
75bdb5dcefcc05a5780b04463b54694197a753b82decfdf14b66b287fcdd56c9  flow/after_global_route.tcl
0626f236f85c955658c8599e10511034ea11dc9da3e5e8306f5ef53c8fdc3a76  flow/after_resize.tcl
99383f6b99f33a2387609049ef84b13b2c8e96fbd6dbdfa68bc63339a1d6c645  flow/backend.mk
92628defac6163bdf20bb7a01c917a034bed3a693fbc41b4f8d31a8b11c37eab  flow/ci_checks.tcl
cbce1a956f264d850c56aa11e761604ae074ff5ec94ea6cd9d0430a1a0debf01  flow/clock_arrivals.tcl
da00d91220f052c183b803aa308a4ddd16ae767deebd43bef628f4e7a3e33f0d  flow/clock_balance.tcl
8bdfa2cc8af7c501c842331a801c84d56fb954455357022db2f7080237ba7870  flow/clock_fanout.tcl
594f61e203e64b7d5a973324d34287b1d8d8ebae6647ee467b85c9320dc6ba49  flow/config.mk
68a21887358313b063402878a451dae2fb8ce6d5a492abba8acd838452dd5cab  flow/cts_post.tcl
ddef38778e66eb8dd21d986a3368e2cdf61b3ed442e4bf040c4ac4f7a5ad5a42  flow/cts_pre.tcl
277a19c074db58faecded2a12b4a7fc172f70f4f11a2f214fab674326fd66489  flow/eco.tcl
79523bd38a2bd4019985401a4b8f4d02454fa551d190ef690167379b2b183d00  flow/final_corners.tcl
c34783156d3ead0ff4b19ab7b655048b076504984ed2084fccc54663cddfa0c7  flow/layer_rc.tcl
e84bbbb48ac9eaa3e19f98c9a75338e459994ca23216e69377919c2b6ec88c48  flow/macros.tcl
21d7c432b42826f92a51553d8b5c1dc044f7afdaa648a9c5459e223979b9609b  flow/pdn.tcl
09c1330925c4a69a0142b307fdb3d263512b476e5e218f5206fd7abd3b6e0f53  flow/picture.py
a20b66fc745a95436e95cb4c5cb6c670c4b178859c015fb2b9b78a19752ab18e  flow/picture.tcl
2a178e5553d1e10282c74cdbef9f5d8d860002b9d2c36d1a9f6752e6023b8ff5  flow/picture_gds.py
5a470e2ea9db48bb903d64bd68a2410d6dd5655a34b931237120736ff40e059c  flow/pins.tcl
9b797d00d6872732672cb9504d8e111d751ec752eba9e8c16fbbf2c6f204204f  flow/report_place.tcl
128bab4ee562b88a2074c025318c673f6700fb9db2e41aa3ec482973be9c15f6  flow/route_layers.tcl
a6a61d301d35138649cc6087b73cb2da1cb7d75b0b99295821582c57a26f5afe  flow/rows.tcl
9a6246c58eee63c3f242a57973052775600d9f93039aa57b18a481f51363ef3c  flow/scan_replace.tcl
ce4c540107dff2e8d7a6c5597068e588a89c23722e161545a20cf226b03c2f00  flow/scan_stitch.tcl
0d67ec4261903353947ccaa9b9acc1554c8ea067f7c5073cb2b0928d9a0bd6ae  flow/synth_registers.tcl
105249fdacf0c2beb66de2c33591133ff7368fbf1734e3075b5be80fed5c351c  flow/tracks.tcl
b3401c9f82a7092c6e56a14b9e73e4a8efc9754cd3d7fd038867a302c0dc2816  flow/west_zone.tcl
949db125fc9783e049cabb718e2471ce9c6b3d6f12586f774eab94abe56f6263  rtl/crozon_fep.sv
9efd38c2de69168ed7908f50a2b1124e22cea17f1c252182aaa7f63d5517a242  rtl/fep_ahb.sv
0913aef54faff21723be609bd068d618a5d49f2266683bd249bfd8685295b8bf  rtl/fep_butterfly.sv
985153656427d8404b082f5bb046d4b3e2d2973efd63d3fb8a99c65ad49934e9  rtl/fep_capture.sv
18deb44a51d46a33e8a7430a8c144f37c8c6e5130d261d7c23648c0381963fc9  rtl/fep_cellout.sv
f3145fd37c2272055c68b0088425c8025344af4498eca29be063487f03123052  rtl/fep_clock_gate.sv
7462e98cc4c35108ddfec300710b3ce51a237acd229e0b41d03a21d89ede7010  rtl/fep_cmul.sv
a706ffe2579dc6679461cd7e84116c7dd5209bf73787549ca4d5ea95d194da23  rtl/fep_cordic.sv
3905ddeef1859d98d96b079cb64e456a6a9aaaad896090deeff9186d6e5c8025  rtl/fep_deint.sv
d8b5a19eac5709018acbde491c47a534dd96152c0903758d12cf60364ca0bb8c  rtl/fep_fft_seq.sv
1b91e20e30b1c8cb88d2bd1f1e5602275bbcb149ce77f1f78b45d00ad6510f42  rtl/fep_mbist.sv
dc0f1a575d5738d34954cbfac4be655af4a6b2a7c6ba5575435ef56831d0690d  rtl/fep_opfile.sv
04d25c267a32e761577c3410d698ca6d2c725f8e00d6bc1cd097d69c12f9d281  rtl/fep_outpass.sv
53ac338d0ae212fa0e7d098bd975cdb49da4ee18f78595278a30019d94db2813  rtl/fep_pilot.sv
a913e34069d6045f9956c065b9b2d0fe94fd4c0cc1c3227ba0289fd2d2e89b1a  rtl/fep_regs.sv
fe6fc5ce2fc56746d4d43faec2e91784c47fa021cada46795e9b8988ccda4326  rtl/fep_reset_sync.sv
556be6f1f7e4599534388a1dd048bb6725a8d648ad64b275783174bca9ad60c0  rtl/fep_sram_1024x32.sv
243d8d766f08e21606f4ac43a21fd79431f55486c42d1b2fff11186e25d2918c  rtl/fep_sram_2048x64.sv
c5ad981c6c0f7675579876a33e88eba74686c06adfc1e297f9499d9e1df28d6e  rtl/fep_sram_256x48.sv
674a8ee3459d2416fa1f1a2eebb2c95226891c15eae9d6bb5af9ba42fc2a4eb3  rtl/fep_symbuf.sv
7f47762c5793a81f159d081c83712c6edd02db07715360a2e3734d27e448fbb7  rtl/fep_sync.sv
11a018a8f19e6f1a61fad3c6b828ed8bda865afd4cae49f0c66b8c0dd65ad954  rtl/fep_twiddle.sv
f17c1070f573455b4688165666c80ca985650db3224f89aacc2a6507cf99218e  scripts/handoff_spef.tcl
