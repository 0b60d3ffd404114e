# Testbench of the release 1.1 host bus ECO
