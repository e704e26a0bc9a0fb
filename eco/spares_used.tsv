spare_1_7_buf	redirect_valid: delays the input ahead of the redirect target clock gate and the redirect register
spare_3_6_buf	credit_return[0]: delays the input ahead of the credit count of issue slot 0
