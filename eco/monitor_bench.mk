# testbench of release 2.1, on the patched copy
