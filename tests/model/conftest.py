import os
import sys
from pathlib import Path

# Two threads at most for numpy's matrix products
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
