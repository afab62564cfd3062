33a25b66cf8ed4ef55ea657ef32b8372  6_final.def
