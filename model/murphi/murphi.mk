# Murphi protocol models

.PHONY: model

model:
	bash model/murphi/check_models.sh
