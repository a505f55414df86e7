# released sources, written by scripts/source_digest.py write
a055ec4ed5ad927c14911f8fc23ba40400d8e7f485ab127f9f28fa29ae8a573f  constraints/genoa_lre_common.sdc
0bfa0fadfdc68e765b7f39f3dfff26e8ac60d6aaaf9188ccb606f792c7cf64a7  constraints/genoa_lre_crossings.sdc
fd43d41dc56f7c8c9d78dc177cbd3ea676e162c29c9633efe6c0d40fb47cdf23  constraints/genoa_lre_flow.sdc
f8e3834e8d1d4b3b926f45698d12aeddc1caaf29721965733b6dbebb501ed430  constraints/genoa_lre_func.sdc
eb337412aa74a5373720b7c8a6a277b060e7e225270d949f7d1d1ed6c1b06012  constraints/genoa_lre_shift.sdc
c32a5b157a81dd823d3e01436b1dcba7584a0ba351f0e6dcbd6ffb381dcda33c  constraints/genoa_lre_views.sdc
3b809b77ddc284af4072c721af4962c36eeb72bc68800a217ee85c29e7676517  model/genoa_model.py
895ec10ae0f80ce96442f994a865eb32c92fa5e67642fdf7c8f0c74f73b4b41a  model/make_cases.py
f1d57fbc3cc46e23e89e22f9899bc30c9fa04623184947b97f80b4403c45c636  model/test_model.py
98132bba3a42a949e32e170b89516fa6cd791d14614f0adcaf4fa36eb1779c61  rtl/affine_solver.v
150c8f27b88129eea6d10310c665f585483669e9faf5b95a7ca4883a50546bac  rtl/ahb_slave.v
8c42b81cea7b273ea175237a0fb83a46f44cf7e4263c87c1b840e7a346d295ae  rtl/booth_multiplier.v
20a9c4a2dce8bc0b022134f9779776f0532bbd6ede096b60d7c1cfe352c32dde  rtl/clock_gate.v
1de4e83614ca804b147ab19740b788a87ed1208af6fba599931d21c1ef25f239  rtl/core_registers.v
10503ce8761badd9a0aa4c7e039e3bdb144a22a88d58f6eb7da1a7e6310289ba  rtl/detector.v
ba5798cea790a0b8329743563c432d1935aadb475205a4b5cc7777f30e0b26cb  rtl/frame_control.v
48e1a545a6be107280046e8a9354d52e61f541f0737f1e6e1d663b65b2066fb3  rtl/genoa_lre.v
ae20fbe142969520b3226fc11879bc1b42cdda50a09ff505e65ddb0724378770  rtl/hessian.v
48918684c73e6b80f7bb39fdaeb61a65c95576dfe39834d074e0868c4998fb8b  rtl/keypoint_table.v
24be94803b682b5954908801462a8f7b722e503e7d0bdf0686082492223f82ff  rtl/line_buffers.v
03b4306cc81982def211318b79bf5f48099426646b6618f1f03feecc0c53ef92  rtl/match_lane.v
783708cb371e9ab694a92dcfda8ceba61578c1d4e0e2845a2c76c73fd2a82c53  rtl/match_sampler.v
dad74c429fb0bc0b979c06bfbd8c4ddc5b2fe66c3e48d8da3e6c64fe0d3e7738  rtl/matcher.v
4e8d86f0932cc63f7f6c890b505dd35b01bc96609beeda2c3dd711be3c5cf17c  rtl/pixel_fifo.v
b381f98e4b06179a2faf00a9117c0cae638fec664a194a81bf3830e3dd7cd6d5  rtl/ransac.v
2fc8f50b22938c8ec74818ed7c82cdbbb781dbd10a303e0d768074e95e31c7fc  rtl/reference_map.v
c34f849b3cda05b7907e8015c833213e10b7599e3f5b507e078642a550166523  rtl/register_file.v
b758af1f7c56c29505d3b761db7896ababa7c3ac16e320c2066b93d423ea6dbe  rtl/reset_sync.v
63a97662b2e2e6f85feb3740fc5c33ec7f00fdcfec43a5baa6d0c3c96101d8b6  rtl/sram_1024x8.v
c8dea53d7de01871df6aa2d440afcae49f9512e3fb741ccde411ab68fb300574  rtl/sram_256x32.v
7a09a02e48bd3428cc92696122f4fb21a0d2d039dfad592c2da1f78d5455073e  rtl/sram_512x32.v
de7a71f53a176c10ada0fda978e4d9aaa0f34c9f776f6a85533d458fbf3c0afe  rtl/sync_2ff.v
88a89eb24bec48d0243eefb76ad8b6760728ef4caaf7e9a8db56f5d246e132d3  rtl/transform_port.v
0ad096c81d12cd7d83bf983cf10b702df22610a88220f7debadc327787f51a79  rtl/verify_lane.v
f48e3acd6dd02dd52f4187a63043391c596f2713f78961535abb7243edecc86c  tb/genoa_lre_tb.sv
421d6dec546a2bda2664f8efd83de9422bd276aa3dcd4ecff9f74d99b2a69a12  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
1c67be7fd413009b1f398a2e315c282dbfe6b47aa7af62a15be4313ba2e65a54  tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
bad31eeb8004e96952814cfa7f6124d95f1f4a2fe36bed20333478066a309e1f  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
238ac56b091ce0267e26e3bf77d17895374dbda163f6cc0fa288b44582a1e2e7  tb/unit/affine_solver_tb.sv
ce8c968a81f514839bc7142e7ca71d41a1f83f54924beea987a0b4dcd8012b9e  tb/unit/booth_multiplier_tb.sv
693cf153b27b98a8ccb2d04353427b050a9957d2158e523b88e5e24fbaf73adb  tb/unit/bus_tb.sv
ba13540627b065d5c8efdce83a5f69fa85223d6ce4d657ea81a08b713e551130  tb/unit/detector_tb.sv
19e04fa5217f85ae9b1e83cceed033911dc93b3cf9ad550bd274f2a7eb1614dd  tb/unit/frame_control_tb.sv
3e40ce41a5a74e2c56ee2bb17631a7b8cf4624690cb54c34cddc851343f12891  tb/unit/frontend_tb.sv
7bdda4bf4b3a39aab8d3abafa1a61d6c9482bc485cd629a8f3338deed521cb1b  tb/unit/hessian_tb.sv
b99e0591adbf3cb6388326caa9e23c00928644d7c5f86f2e9c83274b2ce51e7d  tb/unit/keypoint_table_tb.sv
8b128b274de42da6bc0e6c5292acd47cf9e2bff6eb83d78d4cab3f186a0aeb12  tb/unit/line_buffers_tb.sv
70b5bf9d58d3764824f8b03da36cf97d51fe9c3614fd49b6211856028ba37f45  tb/unit/match_sampler_tb.sv
c136b10e60ad9ae99243f3051e5d5b4ec4665fbd1b21bd1fceb2d28cfcd9b0b8  tb/unit/matcher_tb.sv
c6f153c7156958e4c13895703a12b25502554dd6b851134bdd7fc0291d3d94c2  tb/unit/pixel_fifo_tb.sv
3a0f388eb5f0aa0afde74a694113d3234406561d9dba01f9f7f5af3a9dcb30c9  tb/unit/ransac_tb.sv
69262a23e10fad72d786ed82819a27b68895b18f373a91f57952df1e7818b89b  tb/unit/transform_port_tb.sv
85aa76760c4bf279cbce211b7dc687962378761e9021e50a04394aac6c000587  tb/unit/verify_lane_tb.sv
