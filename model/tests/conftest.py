import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL = os.path.dirname(HERE)

for path in (MODEL, HERE):
    if path not in sys.path:
        sys.path.insert(0, path)
