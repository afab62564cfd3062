0,/ sg13g2_sdfrbpq_2 /s// sg13g2_sdfrbpq_1 /
0,/ sg13g2_buf_2 /s// sg13g2_buf_1 /
0,/ sg13g2_buf_4 /s// sg13g2_dlygate4sd3_1 /
