diff --git a/model/cluster.py b/model/cluster.py
index 1e5b3e0..ca37d5f 100644
--- a/model/cluster.py
+++ b/model/cluster.py
@@ -5,7 +5,7 @@ LANES = 4
 COUPLING_SETS = 128
 CAPTURE_SAMPLES = 256
 SWITCH_SETTLE = 64
-PAYLOAD_GAP = 16                # lane clocks allowed from one packet word to the next
+PAYLOAD_GAP = 64                # lane clocks allowed from one packet word to the next
 APPLY_TABLES_DELAY = 3
 APPLY_COUPLING_DELAY = 7
 SELECT_SPACING = 8
@@ -113,7 +113,7 @@ class Cluster:
         word = self.config_word
         packet = self.packet
 
-        # A word presented 16 clocks after the one before still belongs to the packet, and 17
+        # A word presented 64 clocks after the one before still belongs to the packet, and 65
         # truncate it. A malformed packet whose skipped words stop is reported once, as malformed.
         if packet is not None and self.cycle - packet["last"] > PAYLOAD_GAP:
             if packet["error"]:
diff --git a/model/make_vectors.py b/model/make_vectors.py
index 90a79d6..e3f1218 100644
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -4,7 +4,7 @@ from pathlib import Path
 
 from . import MEM_TAPS, LATENCY
 from .lane import SAMPLE_MIN, SAMPLE_MAX, UNITY, pack_entry, pack_sample
-from .cluster import (Cluster, header, WRITE_SET, SELECT_SET, WRITE_TABLE, APPLY_TABLES, LANES)
+from .cluster import (Cluster, header, WRITE_SET, SELECT_SET, WRITE_TABLE, APPLY_TABLES, LANES, PAYLOAD_GAP)
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -209,7 +209,7 @@ def coupling(rng):
 
     # truncated WRITE_SET, then the set is selected with its old content
     stimulus.packet(write_set(5, random_set(rng))[:4], 2)
-    stimulus.samples(24)
+    stimulus.samples(PAYLOAD_GAP + 8)
     stimulus.packet([header(SELECT_SET, 5)])
     stimulus.samples(30)
 
diff --git a/model/test_model.py b/model/test_model.py
index c5391e7..4af7da2 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -374,14 +374,14 @@ def test_truncated_packet_is_discarded():
     driver = Driver()
     first = coefficient_words([((100, 0), (0, 100))] * 4)
     second = coefficient_words([((200, 0), (0, 200))] * 4)
-    # 16 lane clocks from word to word is still one packet
-    driver.packet([header(WRITE_SET, 4)] + first, gap=15)
+    # 64 lane clocks from word to word is still one packet
+    driver.packet([header(WRITE_SET, 4)] + first, gap=63)
     driver.idle(1)
     assert driver.cluster.reports[-1][1] == accepted_word(header(WRITE_SET, 4))
     driver.packet([header(WRITE_SET, 4)] + second[:3])
-    driver.idle(16)
+    driver.idle(64)
     assert driver.cluster.reports[-1][1] == accepted_word(header(WRITE_SET, 4))
-    # 17 clocks truncate it, and the late word is taken as a new header
+    # 65 clocks truncate it, and the late word is taken as a new header
     driver.packet([header(SELECT_SET, 4)])
     driver.idle(10)
     assert [word for _, word in driver.cluster.reports[-2:]] == [
@@ -402,6 +402,26 @@ def test_malformed_packets_skip_their_length():
     assert driver.cluster.lanes[0].active_coupling == [(0, 0), (0, 0)]
 
 
+def test_malformed_discard_ends_after_the_gap():
+    driver = Driver()
+    driver.packet([header(WRITE_SET, 4)] + coefficient_words([((100, 0), (0, 100))] * 4))
+    driver.idle(2)
+    reports = driver.cluster.reports
+    # a word 64 clocks after the one before is still skipped
+    mark = len(reports)
+    driver.packet([header(0x9, 0, length=2), header(SELECT_SET, 4), header(SELECT_SET, 4)], gap=63)
+    driver.idle(10)
+    assert [word for _, word in reports[mark:]] == [error_word(ERROR_OPCODE, 0x9)]
+    assert driver.cluster.lanes[0].active_coupling == [(0, 0), (0, 0)]
+    # after 65 clocks the discard has ended quietly, and the next word is a header
+    mark = len(reports)
+    driver.packet([header(0x9, 0, length=2), header(SELECT_SET, 4)], gap=64)
+    driver.idle(10)
+    assert [word for _, word in reports[mark:]] == [
+        error_word(ERROR_OPCODE, 0x9), accepted_word(header(SELECT_SET, 4))]
+    assert driver.cluster.lanes[0].active_coupling == [(100, 0), (0, 100)]
+
+
 def test_engine_commands_are_passed_on():
     driver = Driver()
     last = driver.packet([header(ADAPT, 0x205)])
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index a39e630..241559d 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -95,8 +95,9 @@ configuration buses:
 - ``WRITE_TABLE`` in the cycle after ``APPLY_TABLES``, whose entries must wait
   for the next ``APPLY_TABLES``.
 - ``SELECT_SET`` 4 cycles after another, which is rejected as busy.
-- A ``WRITE_SET`` truncated after three payload words, then ``SELECT_SET``
-  of that set, which must apply its old content.
+- A ``WRITE_SET`` truncated after three payload words, then, 72 lane clocks
+  later (past the word gap), ``SELECT_SET`` of that set, which must apply its
+  old content.
 - A header with an unknown opcode and one with a wrong length, each followed
   by the words its length gives (headers of ``SELECT_SET`` among them), and a
   ``WRITE_TABLE`` to tap 3 followed by ``APPLY_TABLES``, none of which change
diff --git a/tests/cases/coupling/expected.hex b/tests/cases/coupling/expected.hex
index cf1e6c9..12da0c5 100644
--- a/tests/cases/coupling/expected.hex
+++ b/tests/cases/coupling/expected.hex
@@ -423,55 +423,55 @@
 1111_0184f163_f06ae25e_f7f9e4bb_00a706b1
 1111_fc84e1ef_0728de42_fe52062d_ff2ffe33
 1111_f8e6dfc2_16fbdba0_0e302504_fb36f639
-0111_00000000_0cb8eb82_2e902943_f8baeb7e
-1111_f96e0274_fe04f928_38271d93_f150e6f5
-1111_fc9705f5_f2eb089f_2fda084e_e949e614
-1111_f8befb36_ee011346_1aeefdd5_ec70e863
-1111_ef1eeb77_f17e1475_027f0523_f7eaea6e
-1111_e805e272_f75c0d57_eca2159a_02c0ed7a
-1111_ebf0e3a0_f5e7041d_e1111fa7_0606f308
-1111_fa78e9e7_e947fedf_e45f17b0_0474faca
-1111_0902f041_d814fed5_f01300e3_05cf018c
-1111_0bb0f769_cfc30237_f829eacb_0cbe024c
-1111_ff8702f3_dc9604ca_f88ee360_1299f99c
-1111_eef0111c_f74304d1_f573eccc_0e30ea27
-1111_e8ae1b29_11f9ff78_f83ffc9b_fdfedd7f
-1111_f2981969_2088f3e4_03b70574_ea10ddc4
-1111_1cb20263_80009eb3_025ddc37_db28eecd
-1111_140df7ac_1bbdd931_154ef6e1_d40c04fb
-1111_1634e644_f89fc9db_8000f295_c6981a91
-1111_0f9bdd1b_0510e5b2_7fff8000_d9c0effb
-1111_093dddd0_e042f190_fc50f3f0_e845f22a
-1111_086de691_d2d8ffb4_efcbf6f3_0158ea2c
-1111_0bd6f3db_cd9005f5_e12ef614_1b20f819
-1111_100f01df_d6f2039c_d7b9f4b2_29bf11f8
-1111_12bb0ac8_e8c1017a_dc21f674_226d1f35
-1111_12c50a82_fa15065a_ee97fc26_0e0011fd
-1111_0d51025b_02f512e1_02bc01b8_fee7f8de
-1111_feb1f970_00691ebf_0a320323_fd6ee826
-1111_697a869f_f61ff614_00d500d3_0b2704ad
-1111_d827fc39_edc80d09_f0fe00ee_1368f558
-1111_d77a029e_eb36f2fb_ea8d0981_1bfdf6f1
-1111_e9ff03ba_f133de77_f56f188b_2243e8fb
-1111_042fff4f_fd41da26_0b6724cf_284ad6d3
-0111_00000000_0754e67a_1eab22f0_2dfcd0d7
-0111_00000000_0eeaee8d_241514db_27f1e6d0
-0111_00000000_0f0bec82_197a0857_1c14051a
-0111_00000000_07f3e6c1_09930732_0fe318a1
-0111_00000000_001ae7f3_fe7b0dd7_0b72155c
-0111_00000000_ff9ef390_fca11170_123f008a
-0111_00000000_096a0232_00980cee_1ed1ea34
-0111_00000000_18580860_03c10577_2557e019
-0111_00000000_7ffffaf7_12c4101f_1c18e829
-0111_00000000_1d64fa09_fd3a0277_0a51f7b8
-0111_00000000_1ac6f068_f7e500d3_fc480388
-0111_00000000_0b13f993_f630f977_f9450471
-0111_00000000_fbe10c6d_f921f0f4_fdddfadc
-0111_00000000_f38b1cd1_fe61ee72_ffbeed41
-0111_00000000_f6b51fa7_0142f398_f96de319
-1111_032debfa_002f0f75_fd6bfc7a_f2a8e273
-1111_0a66ef6a_0a1afc16_f1c80491_f32fe8d6
-1111_14f3ed88_0920eb7f_e2ec0af6_000bf356
+1111_faa4ecd0_1642df43_2167301d_f2c0f1a9
+1111_005ffde6_07a4ea52_2d5621c4_e9a1f0a6
+1111_047b0511_f589fb08_28610806_e613efbf
+1111_0155fdfb_ed360a0c_15b6f838_ecb7ee6c
+1111_f86cf043_f2b51116_fcbdfb9b_f86eeab6
+1111_f0d6e71f_fd5b1026_e5ba0ba6_00f7e80b
+1111_f201e76d_ff750b22_dc0b186a_01e1eac4
+1111_fb23ee78_f1fc059d_e6b013a0_007ef451
+1111_0305f832_db7801b5_fd39fdd2_04ebff98
+1111_01700396_cc4d0169_0d07e5a1_0f9f039f
+1111_f758101a_d4200342_0a63db39_176afac0
+1111_eeea1a87_edc7056c_f9f1e35d_121be8b7
+1111_f2191cc4_0b030254_ec23f656_ff6eda49
+1111_00a211cc_1d7cf6d3_ecd00742_e9b7db7d
+1111_033f0103_8000a002_2018fceb_daf7ef04
+1111_17f7e318_1d6fd915_04850dd4_d56906c4
+1111_1636d189_f91df012_80000c70_cc14006f
+1111_10dccfbb_e6b5bd9a_7fff8000_f2f20e27
+1111_0cb2dccb_e182f2de_f9ddf752_eb6cf111
+1111_090ff26e_d29e0288_f7bfed5f_03f9e842
+1111_03850730_cbb90b5b_f706e7b0_1d38f4fa
+1111_fe9813fe_d4390b9b_f660ea76_2b300da2
+1111_00e315f6_e65709d1_f6f7f2ae_231f1b2f
+1111_0b460ff1_f8bf0b99_fac2f8ff_0e39108d
+1111_129f0740_025c1303_00c3f890_ff4afac0
+1111_0a4a013b_ff5c1b01_0343f392_fe6feb35
+1111_71179047_0402faa0_ff27f177_120a0960
+1111_d67304b0_ebcf0baf_f7a8f89a_137cf1c9
+1111_cfb7091c_ec55f47a_f48a0821_1955f0e9
+1111_e3890ad3_f769e00a_fbd1174f_1c89e4bc
+1111_03ad09c5_0774d886_0b771cfb_20efd7c6
+1111_1930063b_13d2dbd5_1c0c15d2_2692da4d
+1111_17acfdc2_17d0e07d_23c40d0a_23b2f2bf
+1111_05fff128_12afe0ff_1dd60b84_1bc30d63
+1111_f36be347_08d2dfab_11411352_11e91b55
+1111_ead4dd4a_0093e3ef_05e018ef_0dfc1451
+1111_ed95e803_ffd1f0e9_00b01146_142cfeca
+1111_f5140187_08340126_000dff19_1f95e910
+1111_fb851c68_160d0aa8_fe7ff173_2448deb7
+1111_02aa2437_7fff01d2_eb2106d4_18b1e4dd
+1111_fbbd2806_1db704a2_f24b010c_054df1de
+1111_f88d1dff_1b58fbe4_ef140739_f7cafc6e
+1111_f7f21397_092d0240_f229fd90_f7c8feb5
+1111_fc130a67_f6870f8d_f982eb39_0067f8bf
+1111_03760037_ec531a51_fee4df83_0552eef7
+1111_0b1cf620_f0481ab0_fc3ee2be_ffd0e678
+1111_1171f05b_fe7610b0_f109f078_f62be207
+1111_165fef28_0b3502cc_e382ff07_f504e518
+0111_00000000_0936f28b_e2ec0af6_ff63eeb9
 1111_1d51e473_fe5fe458_daf50e0c_100bfe89
 1111_1c53deb0_f6a2e777_df1809d2_15e10701
 1111_117fe75e_fe31ef75_ed2bfd54_0e960be2
@@ -502,21 +502,21 @@
 1111_ff9704ac_d4f30748_e2811891_2574f6ef
 1111_0dfd0531_d239030a_fe2009c7_25bbece7
 1111_1c3a00d4_df4cefdd_1ccbfb65_199ee976
-1111_223afaf5_f312dd11_2c55f4a2_02dbf17f
-1111_1df9f897_06bad9a1_21d1f40c_eb2f0253
-1111_15befb95_13ece635_050af08b_dc63153a
-1111_11400236_187ef3c0_ea04e615_dd092159
-1111_121f09a0_140bf556_e7dadd0f_e7a41fe0
-1111_14e20fec_08b3ec48_0183e10d_f2af1159
-1111_168c14ae_fb67e6eb_2248f186_f8faffcf
-1111_170a1792_f38ff1e1_327e0620_fff6f56e
-1111_16aa1808_f7a90a08_22b71205_0b66f5f7
-1111_12b4155c_07ff2017_04fb1230_16d8fa8b
-1111_08090eb0_1ac8264e_f0420cf2_177bf97d
-1111_80007fff_24414325_f0070647_03a6d513
-1111_e9cbfbc3_1504051b_fc64fe9d_f55ae60c
-1111_e5c1f932_ffa0f513_0579f5a7_ecc8e6c4
-1111_ef130082_f40fec48_0435ed8f_f63bf628
+0111_00000000_ef7be343_2c55f4a2_04aeed20
+0111_00000000_04c3e096_21d1f40c_ebe1fd98
+0111_00000000_12a9ebf5_050af08b_dcb91159
+0111_00000000_1675f7b9_ea04e615_de071e92
+0111_00000000_106ef7d7_e7dadd0f_e9cb1ded
+0111_00000000_039fedac_0183e10d_f5e41000
+0111_00000000_f530e75e_2248f186_fd03fefb
+0111_00000000_ec3ff1ac_327e0620_04c5f4f1
+0111_00000000_ef6c09a8_22b71205_10d4f581
+0111_00000000_00081fc9_04fb1230_1c17fa10
+0111_00000000_155c25d7_f0420cf2_1b12f954
+0111_00000000_20b7188f_f0070647_099df0b0
+0111_00000000_18a302f6_fc64fe9d_f329e7c3
+0111_00000000_04f6f20c_0579f5a7_e98be936
+0111_00000000_f730e8fd_0435ed8f_f475f895
 1111_ffed0cfd_fc90e6a7_ff43ea47_09ab0c47
 1111_0d1e13ed_1071e07d_00d2ed67_19a11baf
 1111_0d920de2_1becdd80_09adf4f4_1e36196f
diff --git a/tests/cases/coupling/input.hex b/tests/cases/coupling/input.hex
index f275520..106bdc4 100644
--- a/tests/cases/coupling/input.hex
+++ b/tests/cases/coupling/input.hex
@@ -409,7 +409,7 @@
 0_1111_04fcf455_f861e46a_eed0dff5_fbfa0929
 0_1111_fca9e53c_0affe21a_f9f7fdd4_fa74fdad
 0_1111_f612e2f5_1426e116_0e991c0c_f820f23b
-1_1111_20000005_0e62e526_23c62745_f222eb14
+0_1111_f5d8efcd_0e62e526_23c62745_f222eb14
 0_1111_fa9500a6_fe56f106_2fcc1c33_ea0ce96e
 0_1111_fe3006fc_ef9101fb_2d7f07ac_e5b5ead3
 0_1111_fb2efe3a_ec931011_1d55fb4d_e9adebce
@@ -440,24 +440,24 @@
 0_1111_d37703b5_f3daeb4c_ece60c3a_1947fa7d
 0_1111_e5320409_f801d8eb_f3c91ae3_1e73e9c6
 0_1111_01450048_ffb2d7bd_085c216d_22bad657
-1_1111_92000000_0835e1b5_1cf61b40_2547d415
-1_1111_20000007_0e12e9f3_23d20ef6_227ee8bd
-1_1111_20000007_0e39e966_1a0c0891_190f0673
-1_1111_21000006_08b8e4fc_09130d1e_0e061826
-1_1111_20000006_0258e6c8_fdc21487_09f31353
-1_1111_6800000d_01a8f28d_fd8312a7_10defeb2
-1_1111_00404003_09be0183_036f05a6_1d2eea41
-1_1111_00417001_172a0860_061df827_235ee28f
-1_1111_00429ffc_7fff0000_00bff508_1c14e973
-1_1111_00432ff9_2486f6c6_f6dbfb0d_0b77f765
-1_1111_00442ff8_1bcdf210_f061ff25_fdb60250
-1_1111_00456ff1_0b65fb5b_f265f9c3_fafb03db
-1_1111_0046dff4_fa790e03_fb63ef03_ffa9fbf5
-1_1111_0047cfef_f13c1da2_0443e892_0147efad
-1_1111_70000000_f488202c_0539eaef_faaee570
+0_1111_155ffb77_0835e1b5_1cf61b40_2547d415
+0_1111_1723f674_0e12e9f3_23d20ef6_227ee8bd
+0_1111_0a68ef10_0e39e966_1a0c0891_190f0673
+0_1111_fad5e529_08b8e4fc_09130d1e_0e061826
+0_1111_f158df11_0258e6c8_fdc21487_09f31353
+0_1111_efe2e572_01a8f28d_fd8312a7_10defeb2
+0_1111_f33df9c4_09be0183_036f05a6_1d2eea41
+0_1111_f77c1299_172a0860_061df827_235ee28f
+0_1111_f9d22397_7fff0000_00bff508_1c14e973
+0_1111_f971273f_2486f6c6_f6dbfb0d_0b77f765
+0_1111_f7d920dc_1bcdf210_f061ff25_fdb60250
+0_1111_f7c815d9_0b65fb5b_f265f9c3_fafb03db
+0_1111_fabb08e1_fa790e03_fb63ef03_ffa9fbf5
+0_1111_ff7afba6_f13c1da2_0443e892_0147efad
+0_1111_0410f1e1_f488202c_0539eaef_faaee570
 0_1111_0889eeaf_010214f1_fba3f361_f290e16d
 0_1111_0eb0ef2d_0c040381_ebc1fd81_f425e420
-0_1111_1688ec87_0c48f581_de070736_01c0eb49
+1_1111_20000005_0c48f581_de070736_01c0eb49
 0_1111_1bfae4d3_0311f07a_da090dc0_10f1f420
 0_1111_19addff9_fbe1f34e_e12b0be7_1578fd37
 0_1111_0f96e73c_0182f7da_ede0ffbd_0e330637
@@ -488,21 +488,21 @@
 0_1111_fac10cb0_d7dd0437_efcc1bb2_24d5f4d1
 0_1111_08720e2f_d0920044_0bd90d0c_252cecf6
 0_1111_16bb0661_d89defd4_2372fee8_188fea60
-0_1111_1dcbfab9_ec27dffb_29a2f969_0181f140
-0_1111_1bd1f368_024cdef7_1942f95f_ea4f004c
-0_1111_1601f467_1209ed33_faebf56b_def711b7
-0_1111_125bfbbf_165afc29_e2bdeaed_e3541d8b
-0_1111_11ec04d9_0f77fcd0_e2dee290_ef801d8b
-0_1111_12500c9a_0172efa6_fcb7e712_f84b11d8
-0_1111_125e12d9_f274e4d3_1e86f83d_fb09022e
-0_1111_133d182e_e9eeebdf_310109ed_ff79f840
-0_1111_150a1b96_ee39045c_29411027_0bc2f78a
-0_1111_14841a86_ffda1d95_0ff909ed_19cefa7e
-0_1111_0d4112c3_15ac2612_f858ff9e_1babf8b2
-0_1111_80007fff_20c51a35_efb2f8e5_0b8beffa
-0_1111_ef39fa22_187604ca_f4b3f669_f4eae7bf
-0_1111_e7b2f705_041cf323_fca5f4a0_eacbea05
-0_1111_ecd7feda_f5ebe9e9_ff83f228_f5aaf9c7
+1_1111_92000000_ec27dffb_29a2f969_0181f140
+1_1111_20000007_024cdef7_1942f95f_ea4f004c
+1_1111_20000007_1209ed33_faebf56b_def711b7
+1_1111_21000006_165afc29_e2bdeaed_e3541d8b
+1_1111_20000006_0f77fcd0_e2dee290_ef801d8b
+1_1111_6800000d_0172efa6_fcb7e712_f84b11d8
+1_1111_00404003_f274e4d3_1e86f83d_fb09022e
+1_1111_00417001_e9eeebdf_310109ed_ff79f840
+1_1111_00429ffc_ee39045c_29411027_0bc2f78a
+1_1111_00432ff9_ffda1d95_0ff909ed_19cefa7e
+1_1111_00442ff8_15ac2612_f858ff9e_1babf8b2
+1_1111_00456ff1_20c51a35_efb2f8e5_0b8beffa
+1_1111_0046dff4_187604ca_f4b3f669_f4eae7bf
+1_1111_0047cfef_041cf323_fca5f4a0_eacbea05
+1_1111_70000000_f5ebe9e9_ff83f228_f5aaf9c7
 0_1111_fac30af9_fa10e51d_feb5f102_0c040f04
 0_1111_0722102f_0ae8e073_00b7f363_1ceb1c58
 0_1111_08ad08f4_175bddd5_077bf897_1f93196f
