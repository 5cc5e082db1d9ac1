# Sketch engine reference model
