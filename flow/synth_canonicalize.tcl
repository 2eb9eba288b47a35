# the compressor trees are handed constant rows, which only their parents can fold away
flatten t:row_compressor*
