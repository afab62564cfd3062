# the Activ layer (1/0) of the release 2.0 record with another digest
s/^\(1 0 base [0-9]*\) [0-9a-f]*$/\1 0000000000000000000000000000000000000000000000000000000000000000/
