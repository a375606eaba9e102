"""Bit-exact reference model of Allegheny-ACQ."""
