# Swap two bits of the response tag of core 0
s/core0_rsp_tag\[0\]/swapped_tag_bit/g
s/core0_rsp_tag\[1\]/core0_rsp_tag[0]/g
s/swapped_tag_bit/core0_rsp_tag[1]/g
