# the third part of the line compare leaves out address bit 5
s/request_address\[i\]\[17:5\] == request_address\[j\]\[17:5\]/request_address[i][17:6] == request_address[j][17:6]/
