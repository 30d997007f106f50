# SHA-256 of the sources of release 1.0.1, written by eco/release_sources.py --write
e9857597a46ce56db510ce7001834e03071b54a5baa3a5af99f8612f70721c82  constraints/hisq_cluster.sdc
884c8b37e186847b5316b1b9f8a0a0af7aa5f979743cc0adc58d9357dda688c6  constraints/hisq_cluster/clock.sdc
e39b8f4d534c7761bbd2bceec3e94f607c9328bd9881c4ac91359cd557d79ad1  constraints/hisq_cluster/crossing.sdc
d9efc3733b715bc540a70ebd20acd6911470b7828ab598afa3680ce824c08538  constraints/hisq_cluster/electrical.sdc
a9f4c784c62f8cf3e309b4923df8ed3fa0efbc034357eff560a2cf9171a4ae1f  constraints/hisq_cluster/func.sdc
37d8d569f36e80cec2900b3c7f3068e42c9a8c1c4027a2c4e2e68d362cf89b6e  constraints/hisq_cluster/halo.sdc
3c9ebd9080ac0c3785f020281ca7fc10ae0ee88166388b7bb02cf6c8cb96ef74  constraints/hisq_cluster/layout.sdc
57ef48fe2d5848c7372f6bfb91c589e98888aa56d772002eb78481d8668bc23d  constraints/hisq_cluster/link.sdc
bb98101ff4843d8bd77e24a0f786676f6ec2812b2a8b16fab76d089ca7ca0dda  constraints/hisq_cluster/reduction.sdc
cc8d13732d60c433f7634d2eb5bb016f978fa696c6b83194681e3053157ae207  constraints/hisq_cluster/register.sdc
e5fb005a723a035919640b3af6767cafd6bfd28d9994f02e577c0ab5a041709e  constraints/hisq_cluster/scan.sdc
9b0cce8c1104a2aeb3cbc4537f266c33b92bbfc76370fe45b95119d154b926e4  constraints/hisq_cluster/shift.sdc
544cac5a66ccdd3fb4edf8edbb9a5b9dad1480f8cc317b080324edfa14588a03  constraints/hisq_tile.sdc
06ed093ef43ed9217f4e5b286015be5c414dadd91e076f8269a1a7cd07e27b6c  constraints/hisq_tile/beat.sdc
5df4f7fe686560ad175a13d6c9a1b4528ecee159c5be76e6fb35e41b33de71ac  constraints/hisq_tile/clock.sdc
d9efc3733b715bc540a70ebd20acd6911470b7828ab598afa3680ce824c08538  constraints/hisq_tile/electrical.sdc
f7643f034911b660ef64c93413e77f54891989a89ead78c6e6d208b52451d9bb  constraints/hisq_tile/func.sdc
2389bb43ce75979df9686e733b73e4fd5b9d03f770fb0075792fa9e76ae658a9  constraints/hisq_tile/layout.sdc
65a24835b1d09c0cb7e888809d51888b003a127c4511e4762923b9e45f537f59  constraints/hisq_tile/result.sdc
618f9f08a23a0f0fe8089b9eb847891d688605b68783c30b671e1bb3379f4343  constraints/hisq_tile/scan.sdc
b283fe20bc873cd4dfede136f5d21956f01cf187bc7d282ca1a02e7f90ee13ae  constraints/hisq_tile/shift.sdc
03c267c24dc84e306e97db9233f2edf342a50982aadbc54f0578c49174fea099  designs/hisq_cluster.json
027fa5d410c08458adaf6cc85d239d0c9ea7d74508bcfd74b2623ebbd8e813c6  designs/hisq_tile.json
9751d99b1a612c535a12ddc4e0b2de02f696c2dbbe136014216589677de21335  flow/checks.mk
d1a88ac966ad54452770a60ee54b7f78bb00eaf2c46a8cab0dc55b9ee35f73f7  flow/cluster.mk
a6136aefea212b9f2446742a8e4fe5d8d024675d802f69c7d152798f5b76526d  flow/cluster/constraints.tcl
25030c472a79206482850e74fb5ac10b167662df10602c62a998523218a41021  flow/cluster/cts.tcl
361b04ed21ac0195bedc4d34ea114d7fe09ad9f49c22de6b789d445a7c8882cd  flow/cluster/eco.tcl
39af324e557498d00a3f31a2c3ea0809f3343000944e42590ec49323a2a38d38  flow/cluster/finish.tcl
8e5ea7e56d0f126734f831e3239e7c254379a4fe3ad058c1ef426af012fa3574  flow/cluster/floorplan.tcl
7c36b07d564bb8cee24f1cbe80a269754698db47a5a19847d67810a9ab20a1f8  flow/cluster/global_route.tcl
0914ebf433544842426d570226c67dddeff16fed2bf6db86116804101cac8945  flow/cluster/load.tcl
5fc866779cce3dd7e822d7559a37dd8e52aabce9d59071dc2107aa0e39370796  flow/cluster/power_grid.tcl
5fc3780e5e828438ae81327647ef198d9f85535e55e31175f1ad7336416d5cf4  flow/cluster/procs.tcl
bb3c70bde49fbc77e08e466c307f09d601e9ab702852aef1518c2decc760665e  flow/cluster/recover.tcl
c169945775452d37bb36f246e8fc0236f44ff8a721f7e26b2cd45fec7e3c06c4  flow/cluster/route.tcl
420553c0ed518fd42fce517e0f3a10de0650b9baf7c5bfa21a9c9365467c5dd1  flow/cluster/scan_stitch.tcl
3cd23d8cce8f4c5910ce7373348d90e953d8b5713f6a7bdc8c091ac9c98936be  flow/cluster/views.tcl
7ce995189556fcda56a47d587062cd2129ce7b5e70715e9fc0d2e1840e140ede  flow/cts.tcl
74f47bed4847e78b7fba1dcdcffec6e18508407b4ef71841083a296041c17696  flow/eco.tcl
2fc0105bcc6464906346876c917c5b935d43514afd80231f24a59d1e8d754b6a  flow/finish.tcl
8878122c2fb64d10ee157c42b56785e3391ae937c66c501f616e003c5fb8f2ac  flow/floorplan.tcl
bde1ac2522484700dfcf07fc5345f03576d486a18748e39ea6d78b1ad4cc86d5  flow/gds.py
18baa1b46741f7fee4833c3e20aa977e04f1b6fc854493a8937d2681efafea04  flow/load.tcl
466a8d29b9fab891137966b36d09420e8f6a055b712da242b9d702821867ec33  flow/parasitics.tcl
b19c4c6a1e9e5f9baa1a0dc4a6794e559d1b0f9fc7d4ca611f54a98976043908  flow/picture.tcl
25491e04d82a0c166abfeaa5ab666ad0b30ead3209b25ce59a8a90d3b22a46b0  flow/place_detail.tcl
c339b1f017cc1c92d313d96a462894eaa20f6016a6644560faeb54b9cfd86684  flow/place_global.tcl
da7cbba35834f6ad3016ca54220582e9df8c9a3bfa3637d4e567de1e25637578  flow/power_grid.tcl
329b1b3a51e1b8582a4c18457204e2fdf7f19062e3ec676780fb9a6efea28188  flow/procs.tcl
9934a40a920f92e234ae6ab09d77cb27d365b4257b1e1e4e5721981c557e7dc0  flow/recover.tcl
746747e3a5e454d159819e44f32336fcbe6487ef207303e2303d845a0550dcfb  flow/report.tcl
0e8d0f6ac4f756a2565d8d9259064df5dff91b2274fd3e9ad662ac2572cf02f5  flow/route_detail.tcl
58891e39ca410800907fdd6e367f3a3b8087314e24c68c78a8c53685689b654b  flow/route_global.tcl
7e8e6e20d8b0ca3ee5bbcf1e3d556053316cc10c682c1a609228cf942a391be5  flow/scan_stitch.tcl
d88629bb28214774355e644bceed1a519c1ee799c315ddaa1cda9995bb8c5500  flow/scan_swap.tcl
a63c9fda97901351fb9cdf9b4e2768d61e1fcf23988b58191df6db7c2aec6df7  flow/settings/hisq_cluster/cts.tcl
409074015dbc46622f55a0be3706cffe9b63a95dae402ee427449b22121454ec  flow/settings/hisq_cluster/floorplan.tcl
b44612562dd076c6cca28757c677dc3357bceb121cd289639e836d8229b78554  flow/settings/hisq_cluster/macros.tcl
d2958e2d93d36d640723d549c11caf9a471f16c124d0fdddc16a86aa88a9be20  flow/settings/hisq_cluster/place.tcl
8586f4f1e1cf8bbb64662da7fcad5db06e30e1a3e93e44be0668c0084bb14ca5  flow/settings/hisq_cluster/power_grid.tcl
1d77a7c28b56b351e6fbe4ab882dfee17acb4df988a98e306750e218d68a5b53  flow/settings/hisq_cluster/route.tcl
d66d6ef848309eae96b46f109256334c356b18827dbcc0e1e9f597b4a7f46577  flow/settings/hisq_cluster/scan.tcl
2ad2b5e8c3d8864a572ab3110b7733f3f4f6ad29cd0927e2457d02fdce7192b6  flow/settings/hisq_tile/cts.tcl
70637fff1e2a1448a48901f7fee65e8b6c6f8add580a89e5da35309dd8599361  flow/settings/hisq_tile/finish.tcl
1b7e53e0150b6741ca92c05ae7926e17e9b320c11cd45161a3426bc304b44d56  flow/settings/hisq_tile/floorplan.tcl
0c95dcd51ffb5a7020d8dad1c0ecd81ad8e69c6fbe14e1b8cf0c2d7693b283c9  flow/settings/hisq_tile/place.tcl
f420e8c8840cc76eb2da319f6347bf4f6fba3ffe117c22a0ae8291dcde6013f9  flow/settings/hisq_tile/power_grid.tcl
d81bd044278ceb1afb3c6c5567d26ce22f7c29bf4bf9e150310f0c02df37cf84  flow/settings/hisq_tile/route.tcl
ce0df1910ac5127a682766feae17071c11f68f5ebb8b97656543d6c0469e0de8  flow/settings/hisq_tile/scan.tcl
af91546655c102e9a20a53feee896f91add4ae945bec67ae5b8540462c076c07  flow/timing.tcl
16be64252de9211cddb87ee08a938c3ca1bff9925ba71336f1237942e7b18445  flow/views.tcl
6480841d757ac3417e2bac86cbc2b906671d4efaa56b5909a6ec7c26bec4f96f  model/gen_cases.py
7ac0107fc45d024ad09bde71c64a52eed1939558332f090b02bf2621bb3ec80c  model/hisq_model.py
f1051b6ce2c9d612372cf08b0551a4aeb6ac24cd56a0606ee8164e986c12204b  model/stalls.py
e52fe7dcbe7a359b6e82a80d3de178ede5fa4da34c97e244c666a60f6ffb85cb  model/test_hisq_model.py
d2c319d58096222b80b4521b0476c45b8c2ace2b8db1666fe79e44162dc60909  rtl/clock_gate.sv
7fc13fbc7d952ae1f7775de3c32a14833134d32d1455aa86546ebf30c273d984  rtl/hisq_banks.sv
e46592aa9b0a87faf4d5375aab0cd31dc7400242370a1892f466197580aeae39  rtl/hisq_cluster.sv
4b4e62fdb38fa0bf701aa0fbb96d15e349051a9d1f72f57b536b35dc40284c3d  rtl/hisq_feeder.sv
994a0749d1ee4aded53437e43e08022be2c896d86fc52989c6b9719df932ab73  rtl/hisq_gather.sv
eda78060e94b49d6f71973eb384827dc018ba198efe746cc4952de9b06133a44  rtl/hisq_halo_in.sv
94c84626d4f32afce3ee705459c7895aa578ccc4f8e12165f8723ec544939f71  rtl/hisq_halo_out.sv
4aec996f79d7890007fb640e188bb45f5a1a3076c6690ce8b1d49c369fddfa06  rtl/hisq_link_buffer.sv
39409b184c8d5f8f1992a78ebad02fe9a37bb92152d47db82ad60108c265ad77  rtl/hisq_normalizer.sv
e2dfd45644604daa1fbcf4cda561af6615eaaf2d7e3de0fd45faf28fbcfb4019  rtl/hisq_reduction_port.sv
5d1ef2d46add57208411b6a05de3b670b29834d924e64d3c49f46912afbe2d53  rtl/hisq_register_cfg_side.sv
86ceb1aff5bd053358aaa9ea321975fc16e8c58aece38500c479ac920469bdfb  rtl/hisq_register_core_side.sv
a10d9696542d92d10b4b7f95e2af6f0f96d0d642706898faa16e284565228f46  rtl/hisq_register_port.sv
f49c9c4e9ad5535f2c232c5f41ee2ce2d4599f13726cdd1551b92e20953e587b  rtl/hisq_request_enumerator.sv
1f0aa967e9983b10019018c1e4cff6415177dcf6d3368a2c29de259fab4333e2  rtl/hisq_results.sv
05ba136fb72f00cbaf08f6ceacba28e3203e8b1e1d0adf2fc0233ef8de3c34d0  rtl/hisq_sequencer.sv
bb253f59164860f1072aa3e84fa1fcd5e7028e5f14617370519ac7d13c943756  rtl/hisq_tile.sv
3954e213d794ce5c89ddc842066565fc6b8e4e46a9730c25efad647469652f7a  rtl/hisq_tile_feed.sv
6f210b9ed4db56b126162351fc3ccfc7c43405c32f4ecaaa1123d13c44d6bba1  rtl/hisq_tile_multiplier.sv
21fc41be69f4f1d9adde73524f133c975e9acf14e6e637979b697772c090a00d  rtl/hisq_vector_dot_sum.sv
45ebccc02dc68996bb9fbd49811e93918189d019f4f144e064bef15360714137  rtl/hisq_vector_dot_term.sv
c6bcad056d6f70dbaac4800bf8588fb42a8d9aed920c24235f6b57f18aa9a71a  rtl/hisq_vector_lane.sv
7b93b4e24813ce43cf9f6cce8d3c6a56e3f6b4c960a98848c5ddb0ecf3a47ee0  rtl/hisq_vector_multiplier.sv
19f34fbe4f2540c8dd65494fa79349d0337dd51f9ddc595e204e8aab4c66aa6f  rtl/hisq_vector_p_fifo.sv
0ca4f8cd87fefcfaaaac1e9558071b0ffb481a2e8ab20129b6dad83877161ab6  rtl/hisq_vector_square_queue.sv
30050dba7b8ffa348e585402c0e98578694c9c9f06a6fbd6cfc57e310cab611e  rtl/hisq_vector_unit.sv
edf8f44f82cbe9fb4097d79b55df02c0290a588104caefddff45fe357cc3f369  rtl/sram_256x128.sv
cabe0b2b0c1282dda317b6519f111507173e84d1ed3ae4e9c40b20c75edcdcf4  rtl/sync_cell.sv
f31e65f6357c18461720f8b7012f9825ad313a29c163f31c750b98f9a0792fc8  scripts/check_cluster_floorplan.tcl
12cc75063bfae11c254e860cf90169f854cf28d8882461596cce5be951eca6ed  scripts/check_floorplan.tcl
d1ddc01e1346141a5884a0dba6446f5547f342597bb1ef8aee15978412ecbe84  scripts/check_size.py
a3319b446e34024468b508fbbbc6dbed4a65c607306f1fe27732ffa013011165  scripts/flat_timing.tcl
9ad9fab9f7da1747beb77dc01604546c891d32a5d726f2810af60a5596f38851  scripts/handoff_check.tcl
e2635d5fa886f555c5bc0b72268a98c1bc3b7fee1ce6bf7998910ac79dd8728f  scripts/handoff_constraints.tcl
79d9eae5bbb8cab01ec3ae8654cb7ef362b2e22dccfcd6cff493288dfee4bf09  scripts/handoff_slot.v
01a767ab050a825103509d68b0b15605073a45233320dd3893400f672ba20563  scripts/scan_shift.py
1b48ad38defd086ef661dc24e116734fa677e974ce2ee59cb0c0170bd3cc0cbf  scripts/stamp.py
e2f99c08b738d1716364fe149cfe2dc6e9f04ed68293615119076e829adfab49  scripts/vt_mix.tcl
01b183639759c6df4c17ecd5fd9e41d51dcf90718944934390dd1ccc3b459628  scripts/without_ports.py
384e4293e317c25a2f1b6c632af2acf9c257b3554ac44bbec2346518c24966e6  signoff/hisq_cluster.bumps.toml
327e2c86bb6c909c77047a9708b5b83427d2c62e315b887f0713cec7139bb2f0  signoff/hisq_cluster.toml
6eb406cb2ab8004751e501f124bc0425966e21400527fc8fab46c7328462ab6c  signoff/hisq_tile.toml
181fca0261d54a85297408109fe4124ac72b79cf081ccabeeaa24018af2e3c7d  tb/hisq_cluster_tb.sv
a0cc5124ceb3dcf4f057c0b0179ed84e9d00a6ab385d8821d12ac79743262739  tb/hisq_halo_agent.sv
0801a00f2fd882dff97fbf4bef1176c93b298c127b00b80d97e6efaf5d8c99f4  tb/hisq_link_source.sv
b6fc15dec71fec3f57b65f091fbffa8808ff99918a086a46706f3a868a2db0bd  tb/hisq_monitor_binds.sv
3dce696e08db13271f75289c77f6556a132917d7aab292eaa0463cab331148c8  tb/hisq_mutant_monitors.sv
34b7b8879f75041e71477d1a59fe78eca46362b1ca62811a1825316ced44fd02  tb/hisq_outer_latency_monitor.sv
79abf1ea8af9e07de90f14d36df8b42d15a3338b10c46c32c66bdb7531efa5b1  tb/hisq_reduction_agent.sv
8e38faf9d5253708d6db4622dceca726bc44501f65c09f6b811e2525e83f4719  tb/hisq_register_host.sv
1f9c1cc802cc05f39a3aea0873eb34709dfe43dbee04cca0ba0c6f8f260cf6b4  tb/hisq_tb_pkg.sv
47c2d75c9eb284bdcbbb5967606b20bbec35ca4874bff11ef665f75077cc037b  tb/hisq_tile_monitor.sv
66f54c73e9a21ed022d481278320da4cb3fd414014b2240d60df89ec04c81040  tb/models.f
649755d4851dedadf10e489e8c6b0cf39255359117e0146a8e478a348d2c893f  tb/models/fakeram_256x128.sv
1d1af625675a59ac6908981bde0457d5865b900fdcae1d35c05a2a2f30c4bda1  tb/monitors.f
e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855  tb/pending
72bea21ad6adacdef3fdac7b83de90aef1a3718daf610ff80661330cdc1d5586  tb/run.f
a39785eeb0b2d554c63a66f5e1832be683cd6598fc343d5d3d9772e8cbe54bb9  tools/hooks/cts.tcl
620b63098e39927ad1e287b5f10a832f395349f8a527633509354ea51f7b7ac0  tools/hooks/finish.tcl
6677fdda2592ca4fe9aeaf97e14cfd9b5a1c0fafea5f989dfaa0a136ea8cdf1f  tools/hooks/report.tcl
1023dc627904b471936ed5bb851e063181828c57dbdc4f23b124230a57f0c8e8  tools/synth.tcl
