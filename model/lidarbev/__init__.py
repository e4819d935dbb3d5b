"""Bit-exact reference model of the lidar BEV front end."""
