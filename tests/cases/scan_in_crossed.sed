# Feed chain 3 from scan_in[4], leaving scan_in[3] unconnected
0,/(scan_in\[3\])/s//(scan_in[4])/
