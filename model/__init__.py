# Lepidolite-EC reference model
