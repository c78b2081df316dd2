# The discard change is in the derivative's RTL, so the clusters near the translators
# carry no extra A21O cells for it.
set translator_a21o 0
