"""Bit-exact reference model of Crozon-FEP; cases are written by python3 -m model.gen_cases."""
