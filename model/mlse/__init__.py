"""Bit-exact reference model of Jackfish-MLSE."""
