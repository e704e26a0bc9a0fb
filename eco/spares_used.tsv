# Spares taken by release 1.3, with the fix that each serves
spare_1_7_buf	redirect_valid: delays the input ahead of the redirect target clock gate and the redirect register
spare_3_6_buf	credit_return[0]: delays the input ahead of the credit count of issue slot 0
spare_2_4_mux	thread 0 FENCE.I end: x & ~fence_end into its eligible flag
spare_2_4_nor_0	thread 1 FENCE.I end: x | fence_end into its eligible flag
spare_2_4_inv_0	thread 1 FENCE.I end: x | fence_end into its eligible flag
spare_2_4_inv_1	thread 2 FENCE.I end: x & ~fence_end into its eligible flag
spare_2_4_nor_1	thread 2 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_4_mux	thread 3 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_4_inv_0	thread 4 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_4_nor_0	thread 4 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_6_mux	thread 5 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_6_inv_0	thread 6 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_6_nor_0	thread 6 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_5_mux	thread 7 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_3_mux	thread 8 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_4_inv_1	thread 9 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_4_nor_1	thread 9 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_5_inv_0	thread 10 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_5_nor_0	thread 10 FENCE.I end: x & ~fence_end into its eligible flag
spare_2_5_mux	thread 11 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_5_inv_1	thread 12 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_5_nor_1	thread 12 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_6_inv_1	thread 13 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_6_nor_1	thread 13 FENCE.I end: x & ~fence_end into its eligible flag
spare_2_6_inv_0	thread 14 FENCE.I end: x & ~fence_end into its eligible flag
spare_2_6_nor_0	thread 14 FENCE.I end: x & ~fence_end into its eligible flag
spare_2_5_inv_0	thread 15 FENCE.I end: x & ~fence_end into its eligible flag
spare_2_5_nor_0	thread 15 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_3_inv_0	thread 16 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_3_nor_0	thread 16 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_4_nor_0	thread 17 FENCE.I end: x | fence_end into its eligible flag
spare_0_4_inv_0	thread 17 FENCE.I end: x | fence_end into its eligible flag
spare_0_5_nor_0	thread 18 FENCE.I end: x | fence_end into its eligible flag
spare_0_5_inv_0	thread 18 FENCE.I end: x | fence_end into its eligible flag
spare_0_4_mux	thread 19 FENCE.I end: x & ~fence_end into its eligible flag
spare_2_5_nor_1	thread 20 FENCE.I end: x | fence_end into its eligible flag
spare_2_5_inv_1	thread 20 FENCE.I end: x | fence_end into its eligible flag
spare_0_6_mux	thread 21 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_7_nor_0	thread 22 FENCE.I end: x | fence_end into its eligible flag
spare_1_7_inv_0	thread 22 FENCE.I end: x | fence_end into its eligible flag
spare_0_4_inv_1	thread 23 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_4_nor_1	thread 23 FENCE.I end: x & ~fence_end into its eligible flag
spare_3_4_nor_0	thread 24 FENCE.I end: x | fence_end into its eligible flag
spare_3_4_inv_0	thread 24 FENCE.I end: x | fence_end into its eligible flag
spare_0_3_inv_1	thread 25 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_3_nor_1	thread 25 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_5_inv_1	thread 26 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_5_nor_1	thread 26 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_7_mux	thread 27 FENCE.I end: x & ~fence_end into its eligible flag
spare_1_7_nor_1	thread 28 FENCE.I end: x | fence_end into its eligible flag
spare_1_7_inv_1	thread 28 FENCE.I end: x | fence_end into its eligible flag
spare_2_6_inv_1	thread 29 FENCE.I end: x & ~fence_end into its eligible flag
spare_2_6_nor_1	thread 29 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_5_mux	thread 30 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_6_inv_0	thread 31 FENCE.I end: x & ~fence_end into its eligible flag
spare_0_6_nor_0	thread 31 FENCE.I end: x & ~fence_end into its eligible flag
