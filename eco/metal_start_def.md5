# Final DEF of version 1.3 (the flush ECO), as release run r19 built it from commit 7c67ca7
90680b7fa4207ada8754fd3889caa33b  6_final.def
