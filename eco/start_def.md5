# Final DEF of version 1.2, as release run r15 built it from commit a5bbbd9
757a7cd9a42257c2060fa5b4042447c6  6_final.def
